module config_word #(
  parameter int               WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] q
);

  logic             word_clk;
  logic [WIDTH-1:0] q_n;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (rst || write),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    q_n <= ~(rst ? RESET : wdata);
  end

  assign q = ~q_n;

endmodule
