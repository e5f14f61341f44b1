module threshold_bank (
  input  logic          clk,
  input  logic          rst,
  input  logic          wr_en,
  input  logic [5:0]    wr_monitor,
  input  logic [7:0]    wr_rise,
  input  logic [7:0]    wr_fall,
  output logic [1023:0] thresholds,
  input  logic [6:0]    rd_index,
  output logic [7:0]    rd_data
);

endmodule
