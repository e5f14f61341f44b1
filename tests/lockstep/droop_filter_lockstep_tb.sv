`timescale 1ns/1ps
module droop_filter_lockstep_tb;

  import lockstep_pkg::*;

  localparam int WINDOWS [2] = '{lockstep_design_pkg::DROOP_WINDOW, 16};

  logic        mclk;
  logic        region_open;
  logic        clk;
  logic        rst;
  logic [7:0]  sample_valid;
  logic [79:0] sample;
  logic [7:0]  depth;

  logic [1:0]  droop_old;
  logic [1:0]  droop_new;

  int unsigned seed;
  longint      cycles;
  longint      cycle;
  longint      droop_cycles;
  longint      valid_samples;
  int          resets;

  initial begin
    mclk = 1'b0;
    forever #0.5 mclk = ~mclk;
  end

  // the region gate of the hub, opened by the bench
  clock_gate u_region_gate (
    .clk         (mclk),
    .enable      (region_open),
    .test_enable (1'b0),
    .gated_clk   (clk)
  );

  for (genvar w = 0; w < 2; w++) begin : g_pair
    droop_filter_r12 #(
      .WINDOW (WINDOWS[w])
    ) u_old (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (1'b0),
      .sample_valid (sample_valid),
      .sample       (sample),
      .depth        (depth),
      .droop_q      (droop_old[w])
    );

    droop_filter #(
      .WINDOW (WINDOWS[w])
    ) u_new (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (1'b0),
      .sample_valid (sample_valid),
      .sample       (sample),
      .depth        (depth),
      .droop_q      (droop_new[w])
    );
  end

  // outputs, and the gated state of each monitor as a closer look
  task automatic compare_all();
    compare("w0.droop_q", 256'(droop_old[0]), 256'(droop_new[0]), cycle);
    compare("w1.droop_q", 256'(droop_old[1]), 256'(droop_new[1]), cycle);
    for (int m = 0; m < 8; m++) begin
      compare($sformatf("w0.state[%0d]", m),
              256'({g_pair[0].u_old.full[m], g_pair[0].u_old.write_pointer[m], g_pair[0].u_old.sum[m]}),
              256'({g_pair[0].u_new.full[m], g_pair[0].u_new.write_pointer[m], g_pair[0].u_new.sum[m]}), cycle);
      compare($sformatf("w1.state[%0d]", m),
              256'({g_pair[1].u_old.full[m], g_pair[1].u_old.write_pointer[m], g_pair[1].u_old.sum[m]}),
              256'({g_pair[1].u_new.full[m], g_pair[1].u_new.write_pointer[m], g_pair[1].u_new.sum[m]}), cycle);
    end
  endtask

  always @(posedge mclk) begin
    compare_all();
    if (counting) begin
      droop_cycles += (droop_old[0] === 1'b1) + (droop_old[1] === 1'b1);
    end
  end

  // stimulus state
  int          gate_mode;
  int          gate_left;
  int          burst_left;
  bit          burst;
  int          spread;
  int          reset_left;
  logic signed [9:0] level [8];

  function automatic logic signed [9:0] clamp(int value);
    if (value > 511) begin
      return 10'sd511;
    end
    if (value < -512) begin
      return -10'sd512;
    end
    return 10'(value);
  endfunction

  task automatic drive();
    int value;

    // resets at random moments
    if (reset_left > 0) begin
      reset_left--;
      rst = 1'b1;
    end else if ($urandom_range(2999, 0) == 0) begin
      reset_left = $urandom_range(6, 0);
      rst = 1'b1;
      resets++;
    end else begin
      rst = 1'b0;
    end

    // valid bursts and gaps
    if (burst_left == 0) begin
      burst = !burst;
      burst_left = burst ? $urandom_range(200, 1) : $urandom_range(60, 1);
      spread = $urandom_range(3, 0);
    end
    burst_left--;
    for (int m = 0; m < 8; m++) begin
      case (spread)
        0:       sample_valid[m] = burst;
        1:       sample_valid[m] = burst && $urandom_range(9, 0) != 0;
        2:       sample_valid[m] = $urandom_range(1, 0);
        default: sample_valid[m] = burst && $urandom_range(3, 0) == 0;
      endcase
    end
    valid_samples += $countones(sample_valid) * !rst;

    // slack around a wandering level, with dips and the range ends
    for (int m = 0; m < 8; m++) begin
      if ($urandom_range(2047, 0) == 0) begin
        level[m] = clamp($signed($urandom_range(1023, 0)) - 512);
      end else if ($urandom_range(255, 0) == 0) begin
        level[m] = clamp(level[m] + $signed($urandom_range(200, 0)) - 100);
      end
      value = level[m] + $signed($urandom_range(16, 0)) - 8;
      case ($urandom_range(99, 0))
        0:               value = -512;
        1:               value = 511;
        2:               value = value - $signed($urandom_range(300, 0));
        default: ;
      endcase
      sample[10*m +: 10] = clamp(value);
    end

    // depth changes, mostly small
    if ($urandom_range(199, 0) == 0) begin
      depth = $urandom_range(3, 0) == 0 ? 8'($urandom_range(255, 0)) : 8'($urandom_range(96, 8));
    end

    // clock mode: free, opened as the hub does with random extra edges, or gated at random
    if (gate_left == 0) begin
      gate_mode = $urandom_range(2, 0);
      gate_left = $urandom_range(3000, 300);
    end
    gate_left--;
    case (gate_mode)
      0:       region_open = 1'b1;
      1:       region_open = rst || sample_valid != '0 || $urandom_range(99, 0) < 30;
      default: region_open = $urandom_range(99, 0) < 70;
    endcase
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 40000;
    end
    process::self().srandom(seed);

    cycle        = 0;
    gate_left    = 0;
    burst_left   = 0;
    burst        = 1'b0;
    reset_left   = 0;
    resets       = 0;
    region_open  = 1'b1;
    rst          = 1'b1;
    sample_valid = '0;
    sample       = '0;
    depth        = 8'h20;
    for (int m = 0; m < 8; m++) begin
      level[m] = clamp($signed($urandom_range(400, 0)) - 200);
    end

    // reset on a free clock
    repeat (4) @(posedge mclk);
    #0.2;
    counting = 1'b1;

    while (cycle < cycles && errors < 20) begin
      @(posedge mclk);
      cycle++;
      #0.2;
      drive();
    end
    @(posedge mclk);

    finish("droop_filter", seed, cycle,
           $sformatf("windows %0d and %0d, %0d resets, %0d samples, %0d cycles with droop_q set",
                     WINDOWS[0], WINDOWS[1], resets, valid_samples, droop_cycles));
  end

endmodule
