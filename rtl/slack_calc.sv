module slack_calc (
  input  logic          clk,
  input  logic          rst,
  input  logic [63:0]   pos_valid,
  input  logic [255:0]  pos,
  input  logic [63:0]   pos_edge,
  input  logic [1023:0] thresholds,
  output logic [63:0]   slack_valid,
  output logic [639:0]  slack
);

  logic [639:0] difference;

  // 16 p minus the threshold of the code's phase
  always_comb begin
    for (int m = 0; m < 64; m++) begin
      difference[10*m +: 10] = {2'b00, pos[4*m +: 4], 4'b0000} - {2'b00, thresholds[16*m + 8*pos_edge[m] +: 8]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slack_valid <= '0;
    end else begin
      slack_valid <= pos_valid;
    end
  end

  // slack_valid qualifies every reader, so the stage loads at every open
  // edge and needs no hold multiplexer
  always_ff @(posedge clk) begin
    slack <= difference;
  end

endmodule
