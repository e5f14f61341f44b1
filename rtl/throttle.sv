module throttle (
  input  logic              clk,
  input  logic              rst,
  input  logic [7:0]        core_valid,
  input  logic [79:0]       core_slack,
  input  logic signed [9:0] up1,
  input  logic signed [9:0] up2,
  input  logic signed [9:0] up3,
  input  logic signed [9:0] down1,
  input  logic signed [9:0] down2,
  input  logic signed [9:0] down3,
  input  logic [7:0]        dwell,
  input  logic              recal_active,
  output logic [15:0]       level,
  output logic              level_changed_q
);

  logic [7:0]  dwell_count [8];
  logic [15:0] level_next;
  logic [7:0]  dwell_next [8];

  for (genvar c = 0; c < 8; c++) begin : g_core
    logic signed [9:0] sample;
    logic [1:0]        current;
    logic [1:0]        target;
    logic signed [9:0] release_level;
    logic              release_slack;
    logic              dwell_reached;

    assign sample  = core_slack[10*c +: 10];
    assign current = level[2*c +: 2];

    // rise target
    always_comb begin
      if (sample < up3) begin
        target = 2'd3;
      end else if (sample < up2) begin
        target = 2'd2;
      end else if (sample < up1) begin
        target = 2'd1;
      end else begin
        target = 2'd0;
      end
    end

    always_comb begin
      case (current)
        2'd1:    release_level = down1;
        2'd2:    release_level = down2;
        default: release_level = down3;
      endcase
    end

    // a DWELL of 0 acts as 1
    assign release_slack = current != 2'd0 && sample >= release_level && !recal_active;
    assign dwell_reached = {1'b0, dwell_count[c]} + 9'd1 >= {1'b0, dwell};

    always_comb begin
      level_next[2*c +: 2] = current;
      dwell_next[c]        = dwell_count[c];
      if (core_valid[c]) begin
        if (target > current) begin
          level_next[2*c +: 2] = target;
          dwell_next[c]        = '0;
        end else if (release_slack) begin
          if (dwell_reached) begin
            level_next[2*c +: 2] = current - 2'd1;
            dwell_next[c]        = '0;
          end else begin
            dwell_next[c] = dwell_count[c] + 8'd1;
          end
        end else begin
          dwell_next[c] = '0;
        end
      end
    end
  end

  // edge 5
  always_ff @(posedge clk) begin
    if (rst) begin
      level           <= '0;
      level_changed_q <= 1'b0;
      for (int c = 0; c < 8; c++) begin
        dwell_count[c] <= '0;
      end
    end else begin
      level           <= level_next;
      level_changed_q <= level_next != level;
      for (int c = 0; c < 8; c++) begin
        dwell_count[c] <= dwell_next[c];
      end
    end
  end

endmodule
