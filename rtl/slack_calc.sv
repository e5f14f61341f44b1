module slack_calc (
  input  logic          clk,
  input  logic          rst,
  input  logic [63:0]   pos_valid,
  input  logic [255:0]  pos,
  input  logic [63:0]   pos_edge,
  input  logic [1023:0] thresholds,
  output logic [63:0]   slack_valid,
  output logic [639:0]  slack
);

endmodule
