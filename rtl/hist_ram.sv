module hist_ram (
  input  logic        clk,
  input  logic        read_en,
  input  logic [4:0]  read_addr,
  output logic [45:0] read_data,
  input  logic        write_en,
  input  logic [4:0]  write_addr,
  input  logic [45:0] write_data
);

  fakeregfile_32x46 u_macro (
    .rclk      (clk),
    .ren_in    (read_en),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_en),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({46{1'b1}})
  );

endmodule
