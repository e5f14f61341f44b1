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

endmodule
