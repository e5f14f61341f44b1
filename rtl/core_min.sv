module core_min (
  input  logic         clk,
  input  logic         rst,
  input  logic [63:0]  slack_valid,
  input  logic [639:0] slack,
  output logic [7:0]   core_valid,
  output logic [79:0]  core_slack,
  output logic [23:0]  core_index
);

  // lower of two {valid, slack, index} candidates, the lower index on a tie
  function automatic logic [13:0] lower(input logic [13:0] left, input logic [13:0] right);
    if (right[13] && (!left[13] || $signed(right[12:3]) < $signed(left[12:3]))) begin
      return right;
    end
    return left;
  endfunction

  logic [13:0] best [8];

  for (genvar c = 0; c < 8; c++) begin : g_core
    logic [13:0] leaf [8];
    logic [13:0] pair [4];
    logic [13:0] quad [2];

    for (genvar i = 0; i < 8; i++) begin : g_leaf
      assign leaf[i] = {slack_valid[8*c+i], slack[10*(8*c+i) +: 10], 3'(i)};
    end

    for (genvar j = 0; j < 4; j++) begin : g_pair
      assign pair[j] = lower(leaf[2*j], leaf[2*j+1]);
    end

    assign quad[0] = lower(pair[0], pair[1]);
    assign quad[1] = lower(pair[2], pair[3]);
    assign best[c] = lower(quad[0], quad[1]);
  end

  // edge 4
  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (rst) begin
        core_valid[c] <= 1'b0;
      end else begin
        core_valid[c] <= best[c][13];
      end
    end
  end

  // core_valid qualifies every reader, so no hold multiplexer
  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      core_slack[10*c +: 10] <= best[c][12:3];
      core_index[3*c +: 3]   <= best[c][2:0];
    end
  end

endmodule
