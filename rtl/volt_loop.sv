module volt_loop (
  input  logic              clk_free,
  input  logic              clk,
  input  logic              rst,
  input  logic              pmc_reset,

  // period figures at the tick
  input  logic              tick,
  input  logic              clear,
  input  logic              period_seen,
  input  logic signed [9:0] period_worst,
  input  logic              period_droop,
  input  logic              period_throttled,

  // settings
  input  logic signed [9:0] target,
  input  logic [3:0]        kp,
  input  logic [3:0]        ki,
  input  logic [7:0]        vbase,
  input  logic [7:0]        vmin,
  input  logic [7:0]        vmax,
  input  logic [1:0]        band,

  // voltage code from the pmc_clk side
  input  logic              code_req,
  input  logic [7:0]        code_data,
  output logic              code_ack,
  output logic              code_take,
  output logic [7:0]        volt_code,
  output logic              code_received,

  // request to the pmc_clk side
  output logic              req,
  output logic [15:0]       req_data,
  input  logic              req_ack,

  output logic              outstanding,
  output logic              busy,
  output logic [7:0]        last_code,
  output logic [3:0]        sequence_number,
  output logic signed [15:0] integral
);

  logic                      code_req_sync;
  logic                      req_ack_sync;
  logic                      pmc_reset_q;
  logic                      pmc_reset_start;

  logic [3:0]                go_q;
  logic signed [10:0]        error_q;
  logic                      droop_q;
  logic                      throttled_q;
  logic signed [15:0]        ki_term_q;
  logic signed [15:0]        kp_term_q;
  logic signed [16:0]        integral_sum;
  logic signed [16:0]        base_q;
  logic signed [17:0]        total;
  logic signed [13:0]        code_wide;
  logic [7:0]                code;

  // voltage code crossing
  sync_2ff u_code_req_sync (
    .clk (clk_free),
    .d   (code_req),
    .q   (code_req_sync)
  );

  assign code_take = code_req_sync & !code_ack & !pmc_reset;

  always_ff @(posedge clk_free) begin
    if (rst) begin
      code_ack      <= 1'b0;
      volt_code     <= '0;
      code_received <= 1'b0;
    end else if (pmc_reset) begin
      code_ack <= 1'b0;
    end else if (code_take) begin
      code_ack      <= 1'b1;
      volt_code     <= code_data;
      code_received <= 1'b1;
    end else if (!code_req_sync) begin
      code_ack <= 1'b0;
    end
  end

  // tick pipeline
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      go_q <= '0;
    end else begin
      go_q <= {go_q[2:0], tick & period_seen & !outstanding};
    end
  end

  always_ff @(posedge clk) begin
    if (tick) begin
      error_q     <= 11'(target) - 11'(period_worst);
      droop_q     <= period_droop;
      throttled_q <= period_throttled;
    end
    if (go_q[0]) begin
      ki_term_q <= 16'($signed({1'b0, ki}) * error_q);
      kp_term_q <= 16'($signed({1'b0, kp}) * error_q);
    end
    if (go_q[1]) begin
      base_q <= $signed({5'b00000, vbase, 4'b0000}) + 17'(kp_term_q);
    end
  end

  assign integral_sum = 17'(integral) + 17'(ki_term_q);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      integral <= '0;
    end else if (go_q[1]) begin
      if (integral_sum > 17'sd32767) begin
        integral <= 16'sh7fff;
      end else if (integral_sum < -17'sd32768) begin
        integral <= -16'sh8000;
      end else begin
        integral <= integral_sum[15:0];
      end
    end
  end

  assign total     = 18'(base_q) + 18'(integral);
  assign code_wide = 14'(total >>> 4);

  always_comb begin
    if (code_wide < $signed({6'b000000, vmin})) begin
      code = vmin;
    end else if (code_wide > $signed({6'b000000, vmax})) begin
      code = vmax;
    end else begin
      code = code_wide[7:0];
    end
  end

  // held request word, stable while the request crosses
  always_ff @(posedge clk) begin
    if (go_q[2]) begin
      req_data <= {sequence_number, throttled_q, droop_q, band, code};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_code       <= '0;
      sequence_number <= '0;
    end else if (go_q[2]) begin
      last_code       <= code;
      sequence_number <= sequence_number + 4'd1;
    end
  end

  assign busy = tick | (|go_q[2:0]);

  // request crossing
  sync_2ff u_req_ack_sync (
    .clk (clk_free),
    .d   (req_ack),
    .q   (req_ack_sync)
  );

  // a PMC reset drops the request in flight, and later requests wait in the
  // crossing until the pmc_clk side has left reset
  always_ff @(posedge clk_free) begin
    pmc_reset_q <= pmc_reset;
  end

  assign pmc_reset_start = pmc_reset & !pmc_reset_q;

  always_ff @(posedge clk_free) begin
    if (rst || pmc_reset_start) begin
      outstanding <= 1'b0;
      req         <= 1'b0;
    end else if (req) begin
      if (req_ack_sync) begin
        outstanding <= 1'b0;
        req         <= 1'b0;
      end
    end else if (go_q[3]) begin
      outstanding <= 1'b1;
    end else if (outstanding && !req_ack_sync) begin
      req <= 1'b1;
    end
  end

endmodule
