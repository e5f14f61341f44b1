module threshold_bank (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          wr_en,
  input  logic [5:0]    wr_monitor,
  input  logic [7:0]    wr_rise,
  input  logic [7:0]    wr_fall,
  output logic [1023:0] thresholds,
  input  logic [6:0]    rd_index,
  output logic [7:0]    rd_data
);

  logic [15:0] word;

  assign word = rst ? '0 : {wr_fall, wr_rise};

  // one clock gate per monitor's pair, so that a pair is clocked only when it is written or reset
  for (genvar m = 0; m < 64; m++) begin : g_word
    logic word_clk;

    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (rst || (wr_en && wr_monitor == 6'(m))),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      thresholds[16*m +: 16] <= word;
    end
  end

  assign rd_data = thresholds[8*rd_index +: 8];

endmodule
