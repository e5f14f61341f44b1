module hist_bank (
  input  logic              clk,
  input  logic              rst,
  input  logic              core_valid,
  input  logic signed [9:0] core_slack,
  input  logic              run,
  input  logic signed [9:0] base,
  input  logic [2:0]        shift,
  input  logic              acc_valid,
  input  logic              acc_clear,
  input  logic [5:0]        acc_addr,
  output logic              acc_done,
  output logic              acc_refused,
  output logic [31:0]       acc_rdata
);

endmodule
