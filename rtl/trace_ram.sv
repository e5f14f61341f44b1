module trace_ram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_en,
  input  logic [7:0]  addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

endmodule
