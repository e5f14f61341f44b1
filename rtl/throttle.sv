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

endmodule
