module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic released;

  sync_2ff u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (released)
  );

  // scan test drives the reset straight from the pin
  assign rst = scan_mode ? !rst_n : !released;

endmodule
