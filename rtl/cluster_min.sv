module cluster_min (
  input  logic              clk,
  input  logic              rst,
  input  logic [7:0]        core_valid,
  input  logic [79:0]       core_slack,
  input  logic [23:0]       core_index,
  input  logic [7:0]        droop_q,
  input  logic              level_nonzero,
  input  logic              tick,
  input  logic              clear,
  output logic              cluster_valid,
  output logic signed [9:0] cluster_slack,
  output logic [5:0]        cluster_index,
  output logic [7:0]        cluster_droop,
  output logic              period_seen,
  output logic signed [9:0] period_worst,
  output logic              period_droop,
  output logic              period_throttled
);

  localparam logic signed [9:0] SLACK_MAX = 10'sh1ff;

  // lower of two {valid, slack, index} candidates, the lower index on a tie
  function automatic logic [16:0] lower(input logic [16:0] left, input logic [16:0] right);
    if (right[16] && (!left[16] || $signed(right[15:6]) < $signed(left[15:6]))) begin
      return right;
    end
    return left;
  endfunction

  logic [16:0]       leaf [8];
  logic [16:0]       pair [4];
  logic [16:0]       quad [2];
  logic [16:0]       best;
  logic              sample;
  logic signed [9:0] sample_slack;
  logic              period_start;
  logic [7:0]        below_worst;
  logic              new_worst;
  logic              throttled_q;
  logic              throttled_last;

  for (genvar c = 0; c < 8; c++) begin : g_leaf
    assign leaf[c] = {core_valid[c], core_slack[10*c +: 10], 3'(c), core_index[3*c +: 3]};
  end

  for (genvar j = 0; j < 4; j++) begin : g_pair
    assign pair[j] = lower(leaf[2*j], leaf[2*j+1]);
  end

  assign quad[0] = lower(pair[0], pair[1]);
  assign quad[1] = lower(pair[2], pair[3]);
  assign best    = lower(quad[0], quad[1]);

  assign sample       = best[16];
  assign sample_slack = best[15:6];

  // edge 5
  always_ff @(posedge clk) begin
    if (rst) begin
      cluster_valid <= 1'b0;
      cluster_droop <= '0;
    end else begin
      cluster_valid <= sample;
      cluster_droop <= droop_q;
    end
  end

  // cluster_valid qualifies every reader, so no hold multiplexer
  always_ff @(posedge clk) begin
    cluster_slack <= sample_slack;
    cluster_index <= best[5:0];
  end

  // each core is compared with the period's worst beside the tree, to keep
  // the update off the end of the tree's path
  for (genvar c = 0; c < 8; c++) begin : g_worst
    assign below_worst[c] = core_valid[c] && $signed(core_slack[10*c +: 10]) < period_worst;
  end

  assign new_worst = |below_worst;

  // period figures, the tick's own sample opens the new period
  assign period_start = tick | clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      period_seen  <= 1'b0;
      period_worst <= SLACK_MAX;
      period_droop <= 1'b0;
    end else if (period_start) begin
      period_seen  <= sample;
      period_worst <= sample ? sample_slack : SLACK_MAX;
      period_droop <= |droop_q;
    end else begin
      period_seen  <= period_seen | sample;
      period_droop <= period_droop | (|droop_q);
      if (new_worst) begin
        period_worst <= sample_slack;
      end
    end
  end

  // the level after a sample is known one edge later, so the last sample's
  // throttled flag is added on the output for the tick
  assign throttled_last = cluster_valid & level_nonzero;

  always_ff @(posedge clk) begin
    if (rst || period_start) begin
      throttled_q <= 1'b0;
    end else begin
      throttled_q <= throttled_q | throttled_last;
    end
  end

  assign period_throttled = throttled_q | throttled_last;

endmodule
