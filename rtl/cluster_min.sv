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

endmodule
