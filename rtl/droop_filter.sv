module droop_filter #(
  parameter int WINDOW = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  sample_valid,
  input  logic [79:0] sample,
  input  logic [7:0]  depth,
  output logic        droop_q
);

endmodule
