module hist_ram (
  input  logic        clk,
  input  logic        read_en,
  input  logic [4:0]  read_addr,
  output logic [45:0] read_data,
  input  logic        write_en,
  input  logic [4:0]  write_addr,
  input  logic [45:0] write_data
);

endmodule
