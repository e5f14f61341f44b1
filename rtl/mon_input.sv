module mon_input (
  input  logic         clk_free,
  input  logic         clk_input,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [767:0] mon_code,
  input  logic [63:0]  mon_valid,
  input  logic [63:0]  mon_edge,
  output logic [7:0]   core_enable_q,
  output logic [63:0]  pos_valid,
  output logic [255:0] pos,
  output logic [63:0]  pos_edge
);

  logic [63:0]  capture_valid;
  logic [63:0]  capture_edge;
  logic [255:0] position;

  // capture gate enables, closing edge included
  always_ff @(posedge clk_free) begin
    if (rst) begin
      core_enable_q <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        core_enable_q[c] <= |mon_valid[8*c +: 8];
      end
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_core
    logic        capture_enable;
    logic        capture_clk;
    logic [95:0] code_q;
    logic [7:0]  valid_q;
    logic [7:0]  edge_q;

    // the gate also opens in reset so that valid_q clears
    assign capture_enable = (|mon_valid[8*c +: 8]) | core_enable_q[c] | rst;

    clock_gate u_capture_gate (
      .clk         (clk_free),
      .enable      (capture_enable),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    // capture rank
    always_ff @(posedge capture_clk) begin
      code_q <= mon_code[96*c +: 96];
      edge_q <= mon_edge[8*c +: 8];
      if (rst) begin
        valid_q <= '0;
      end else begin
        valid_q <= mon_valid[8*c +: 8];
      end
    end

    assign capture_valid[8*c +: 8] = valid_q;
    assign capture_edge[8*c +: 8]  = edge_q;

    // bubble correction and position
    for (genvar i = 0; i < 8; i++) begin : g_monitor
      logic [13:0] line;
      logic [11:0] corrected;
      logic [3:0]  first_zero;

      assign line = {1'b0, code_q[12*i +: 12], 1'b1};

      for (genvar b = 0; b < 12; b++) begin : g_bit
        assign corrected[b] = (line[b] & line[b+1]) | (line[b] & line[b+2]) | (line[b+1] & line[b+2]);
      end

      always_comb begin
        first_zero = 4'd12;
        for (int b = 11; b >= 0; b--) begin
          if (!corrected[b]) begin
            first_zero = 4'(b);
          end
        end
      end

      assign position[4*(8*c+i) +: 4] = first_zero;
    end
  end

  // edge 2
  always_ff @(posedge clk_input) begin
    pos      <= position;
    pos_edge <= capture_edge;
    if (rst) begin
      pos_valid <= '0;
    end else begin
      pos_valid <= capture_valid;
    end
  end

endmodule
