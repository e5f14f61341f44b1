module threshold_bank (
  input  logic          clk,
  input  logic          rst,
  input  logic          wr_en,
  input  logic [5:0]    wr_monitor,
  input  logic [7:0]    wr_rise,
  input  logic [7:0]    wr_fall,
  output logic [1023:0] thresholds,
  input  logic [6:0]    rd_index,
  output logic [7:0]    rd_data
);

  always_ff @(posedge clk) begin
    if (rst) begin
      thresholds <= '0;
    end else begin
      for (int m = 0; m < 64; m++) begin
        if (wr_en && wr_monitor == 6'(m)) begin
          thresholds[16*m +: 8]     <= wr_rise;
          thresholds[16*m + 8 +: 8] <= wr_fall;
        end
      end
    end
  end

  assign rd_data = thresholds[8*rd_index +: 8];

endmodule
