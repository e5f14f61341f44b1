module trace_unit (
  input  logic              clk,
  input  logic              rst,
  input  logic              cluster_valid,
  input  logic signed [9:0] cluster_slack,
  input  logic [5:0]        cluster_index,
  input  logic [7:0]        cluster_droop,
  input  logic [15:0]       level,
  input  logic              level_changed_q,
  input  logic [7:0]        rate,
  input  logic [2:0]        mask,
  input  logic signed [9:0] trig_level,
  input  logic [8:0]        post,
  input  logic              cmd_valid,
  input  logic [2:0]        cmd,
  input  logic              acc_valid,
  input  logic [9:0]        acc_addr,
  output logic              acc_done,
  output logic              acc_refused,
  output logic [31:0]       acc_rdata,
  output logic [31:0]       status,
  output logic              active
);

endmodule
