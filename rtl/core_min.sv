module core_min (
  input  logic         clk,
  input  logic         rst,
  input  logic [63:0]  slack_valid,
  input  logic [639:0] slack,
  output logic [7:0]   core_valid,
  output logic [79:0]  core_slack,
  output logic [23:0]  core_index
);

endmodule
