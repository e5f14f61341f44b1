module clock_hub
  import avs_pkg::*;
(
  input  logic       mclk,
  input  logic       mclk_rst_n,
  input  logic       pmc_clk,
  input  logic       pmc_rst_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       scan_mode,
  input  logic       scan_en,

  // resets
  output logic       mclk_rst,
  output logic       pmc_rst,
  output logic       ring_rst,
  output logic       pmc_rst_seen,
  output logic       ring_rst_seen,
  output logic       pmc_reset_mclk,
  output logic       ring_reset_mclk,
  output logic       mclk_reset_pmc,
  output logic       mclk_reset_ring,

  // wake requests
  input  logic [7:0] core_enable_q,
  input  logic       thr_write_soon,
  input  logic       recal_active,
  input  logic       change_soon,
  input  logic       loop_busy,
  input  logic       outstanding,
  input  logic       trace_active,
  input  logic [4:0] access_regions,

  // loop period
  input  logic       loop_enable,
  input  logic [4:0] loop_period,
  input  logic       loop_clear,
  output logic       tick,
  output logic       change,

  // gated clocks
  output logic       clk_input,
  output logic       clk_reduce,
  output logic       clk_droop,
  output logic       clk_hist,
  output logic       clk_trace,
  output logic       clk_cal
);

  localparam int MCLK_DELAY = 40;
  localparam int PMC_DELAY  = 4;
  localparam int RING_DELAY = 2;

  logic                  mclk_rst_sync;
  logic                  pmc_rst_sync;
  logic                  ring_rst_sync;
  logic [MCLK_DELAY-1:0] mclk_delay_q;
  logic [PMC_DELAY-1:0]  pmc_delay_q;
  logic [RING_DELAY-1:0] ring_delay_q;
  logic                  mclk_pin_pmc;
  logic                  mclk_pin_ring;
  logic                  mclk_held_pmc;
  logic                  mclk_held_ring;

  logic                  valid_wave;
  logic [5:2]            wave_q;
  logic                  input_open_q;
  logic                  reduce_open_q;
  logic                  droop_open_q;
  logic                  hist_open_q;
  logic                  trace_open_q;
  logic                  cal_open_q;

  logic [4:0]            period_bits;
  logic [19:0]           period_mask;
  logic [19:0]           count_q;
  logic                  tick_soon;

  // own-domain reset synchronizers
  reset_sync u_mclk_reset_sync (
    .clk       (mclk),
    .rst_n     (mclk_rst_n),
    .scan_mode (scan_mode),
    .rst       (mclk_rst_sync)
  );

  reset_sync u_pmc_reset_sync (
    .clk       (pmc_clk),
    .rst_n     (pmc_rst_n),
    .scan_mode (scan_mode),
    .rst       (pmc_rst_sync)
  );

  reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .scan_mode (scan_mode),
    .rst       (ring_rst_sync)
  );

  // delay lines
  always_ff @(posedge mclk) begin
    mclk_delay_q <= {mclk_delay_q[MCLK_DELAY-2:0], mclk_rst_sync};
  end

  always_ff @(posedge pmc_clk) begin
    pmc_delay_q <= {pmc_delay_q[PMC_DELAY-2:0], pmc_rst_sync};
  end

  always_ff @(posedge ring_clk) begin
    ring_delay_q <= {ring_delay_q[RING_DELAY-2:0], ring_rst_sync};
  end

  assign mclk_rst = scan_mode ? mclk_rst_sync : mclk_delay_q[MCLK_DELAY-1];
  assign pmc_rst  = scan_mode ? pmc_rst_sync : pmc_delay_q[PMC_DELAY-1];
  assign ring_rst = scan_mode ? ring_rst_sync : ring_delay_q[RING_DELAY-1];

  // own ports close at the synchronized reset, ahead of the delayed one
  assign pmc_rst_seen  = pmc_rst_sync;
  assign ring_rst_seen = ring_rst_sync;

  // far-side copies
  reset_sync u_pmc_reset_mclk (
    .clk       (mclk),
    .rst_n     (pmc_rst_n),
    .scan_mode (scan_mode),
    .rst       (pmc_reset_mclk)
  );

  reset_sync u_ring_reset_mclk (
    .clk       (mclk),
    .rst_n     (ring_rst_n),
    .scan_mode (scan_mode),
    .rst       (ring_reset_mclk)
  );

  reset_sync u_mclk_reset_pmc (
    .clk       (pmc_clk),
    .rst_n     (mclk_rst_n),
    .scan_mode (scan_mode),
    .rst       (mclk_pin_pmc)
  );

  reset_sync u_mclk_reset_ring (
    .clk       (ring_clk),
    .rst_n     (mclk_rst_n),
    .scan_mode (scan_mode),
    .rst       (mclk_pin_ring)
  );

  // the pin copy asserts early, and the copy of the delayed reset keeps the far
  // ports closed until the mclk logic has left reset
  sync_2ff u_mclk_held_pmc (
    .clk (pmc_clk),
    .d   (mclk_delay_q[MCLK_DELAY-1]),
    .q   (mclk_held_pmc)
  );

  sync_2ff u_mclk_held_ring (
    .clk (ring_clk),
    .d   (mclk_delay_q[MCLK_DELAY-1]),
    .q   (mclk_held_ring)
  );

  assign mclk_reset_pmc  = mclk_pin_pmc | (mclk_held_pmc & !scan_mode);
  assign mclk_reset_ring = mclk_pin_ring | (mclk_held_ring & !scan_mode);

  // valid wave
  assign valid_wave = |core_enable_q;

  always_ff @(posedge mclk) begin
    if (mclk_rst) begin
      wave_q <= '0;
    end else begin
      wave_q <= {wave_q[4:2], valid_wave};
    end
  end

  // loop period
  always_comb begin
    period_bits = loop_period;
    if (loop_period < 5'd4) begin
      period_bits = 5'd4;
    end else if (loop_period > 5'd20) begin
      period_bits = 5'd20;
    end
  end

  assign period_mask = 20'((21'd1 << period_bits) - 21'd1);
  // count_q never exceeds the mask, so it is one short of the mask when only bit 0 differs
  assign tick_soon   = loop_enable && !loop_clear && (count_q ^ period_mask) == 20'd1;

  always_ff @(posedge mclk) begin
    if (mclk_rst || loop_clear) begin
      count_q <= '0;
    end else if (loop_enable) begin
      count_q <= (count_q + 20'd1) & period_mask;
    end
  end

  always_ff @(posedge mclk) begin
    if (mclk_rst) begin
      tick <= 1'b0;
    end else begin
      tick <= tick_soon;
    end
  end

  // operating-point change
  always_ff @(posedge mclk) begin
    if (mclk_rst) begin
      change <= 1'b0;
    end else begin
      change <= change_soon;
    end
  end

  // region enables
  always_ff @(posedge mclk) begin
    if (mclk_rst) begin
      input_open_q  <= 1'b1;
      reduce_open_q <= 1'b1;
      droop_open_q  <= 1'b1;
      hist_open_q   <= 1'b1;
      trace_open_q  <= 1'b1;
      cal_open_q    <= 1'b1;
    end else begin
      input_open_q  <= valid_wave;
      reduce_open_q <= valid_wave | (|wave_q[4:2]) | thr_write_soon | tick_soon
                       | access_regions[REGION_REDUCE];
      droop_open_q  <= wave_q[2] | wave_q[3] | access_regions[REGION_DROOP];
      hist_open_q   <= wave_q[3] | wave_q[4] | wave_q[5] | access_regions[REGION_HIST];
      trace_open_q  <= (trace_active & (wave_q[4] | wave_q[5])) | access_regions[REGION_TRACE];
      cal_open_q    <= change_soon | recal_active | tick_soon | loop_busy | outstanding
                       | access_regions[REGION_CAL];
    end
  end

  // regional gates
  clock_gate u_gate_input (
    .clk         (mclk),
    .enable      (valid_wave | input_open_q),
    .test_enable (scan_en),
    .gated_clk   (clk_input)
  );

  clock_gate u_gate_reduce (
    .clk         (mclk),
    .enable      (reduce_open_q),
    .test_enable (scan_en),
    .gated_clk   (clk_reduce)
  );

  clock_gate u_gate_droop (
    .clk         (mclk),
    .enable      (droop_open_q),
    .test_enable (scan_en),
    .gated_clk   (clk_droop)
  );

  clock_gate u_gate_hist (
    .clk         (mclk),
    .enable      (hist_open_q),
    .test_enable (scan_en),
    .gated_clk   (clk_hist)
  );

  clock_gate u_gate_trace (
    .clk         (mclk),
    .enable      (trace_open_q),
    .test_enable (scan_en),
    .gated_clk   (clk_trace)
  );

  clock_gate u_gate_cal (
    .clk         (mclk),
    .enable      (cal_open_q),
    .test_enable (scan_en),
    .gated_clk   (clk_cal)
  );

endmodule
