`timescale 1ns/1ps
module calibration_lockstep_tb;

  import lockstep_pkg::*;

  logic        mclk;
  logic        region_open;
  logic        clk;
  logic        rst;
  logic        change;
  logic [7:0]  volt_code;
  logic [1:0]  band;
  logic [31:0] vlow;
  logic [31:0] vhigh;
  logic [63:0] recip;
  logic [7:0]  guard;
  logic        acc_valid;
  logic        acc_write;
  logic [7:0]  acc_addr;
  logic [31:0] acc_wdata;

  typedef struct packed {
    logic        acc_done;
    logic        acc_refused;
    logic [31:0] acc_rdata;
    logic        thr_wr_en;
    logic [5:0]  thr_wr_monitor;
    logic [7:0]  thr_wr_rise;
    logic [7:0]  thr_wr_fall;
    logic        thr_write_soon;
    logic        recal_active;
    logic [7:0]  last_pass_cycles;
  } outputs_t;

  outputs_t old_out;
  outputs_t new_out;

  int unsigned seed;
  longint      cycles;
  longint      cycle;
  int          resets;
  int          changes;
  int          changes_in_pass;
  int          accesses;
  int          refused;
  int          threshold_writes;

  initial begin
    mclk = 1'b0;
    forever #0.5 mclk = ~mclk;
  end

  clock_gate u_region_gate (
    .clk         (mclk),
    .enable      (region_open),
    .test_enable (1'b0),
    .gated_clk   (clk)
  );

  calibration_r12 u_old (
    .clk              (clk),
    .rst              (rst),
    .change           (change),
    .volt_code        (volt_code),
    .band             (band),
    .vlow             (vlow),
    .vhigh            (vhigh),
    .recip            (recip),
    .guard            (guard),
    .acc_valid        (acc_valid),
    .acc_write        (acc_write),
    .acc_addr         (acc_addr),
    .acc_wdata        (acc_wdata),
    .acc_done         (old_out.acc_done),
    .acc_refused      (old_out.acc_refused),
    .acc_rdata        (old_out.acc_rdata),
    .thr_wr_en        (old_out.thr_wr_en),
    .thr_wr_monitor   (old_out.thr_wr_monitor),
    .thr_wr_rise      (old_out.thr_wr_rise),
    .thr_wr_fall      (old_out.thr_wr_fall),
    .thr_write_soon   (old_out.thr_write_soon),
    .recal_active     (old_out.recal_active),
    .last_pass_cycles (old_out.last_pass_cycles)
  );

  calibration u_new (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .change           (change),
    .volt_code        (volt_code),
    .band             (band),
    .vlow             (vlow),
    .vhigh            (vhigh),
    .recip            (recip),
    .guard            (guard),
    .acc_valid        (acc_valid),
    .acc_write        (acc_write),
    .acc_addr         (acc_addr),
    .acc_wdata        (acc_wdata),
    .acc_done         (new_out.acc_done),
    .acc_refused      (new_out.acc_refused),
    .acc_rdata        (new_out.acc_rdata),
    .thr_wr_en        (new_out.thr_wr_en),
    .thr_wr_monitor   (new_out.thr_wr_monitor),
    .thr_wr_rise      (new_out.thr_wr_rise),
    .thr_wr_fall      (new_out.thr_wr_fall),
    .thr_write_soon   (new_out.thr_write_soon),
    .recal_active     (new_out.recal_active),
    .last_pass_cycles (new_out.last_pass_cycles)
  );

  always @(posedge mclk) begin
    compare("acc_done", 256'(old_out.acc_done), 256'(new_out.acc_done), cycle);
    compare("acc_refused", 256'(old_out.acc_refused), 256'(new_out.acc_refused), cycle);
    compare("acc_rdata", 256'(old_out.acc_rdata), 256'(new_out.acc_rdata), cycle);
    compare("thr_wr_en", 256'(old_out.thr_wr_en), 256'(new_out.thr_wr_en), cycle);
    compare("thr_wr_monitor", 256'(old_out.thr_wr_monitor), 256'(new_out.thr_wr_monitor), cycle);
    compare("thr_wr_rise", 256'(old_out.thr_wr_rise), 256'(new_out.thr_wr_rise), cycle);
    compare("thr_wr_fall", 256'(old_out.thr_wr_fall), 256'(new_out.thr_wr_fall), cycle);
    compare("thr_write_soon", 256'(old_out.thr_write_soon), 256'(new_out.thr_write_soon), cycle);
    compare("recal_active", 256'(old_out.recal_active), 256'(new_out.recal_active), cycle);
    compare("last_pass_cycles", 256'(old_out.last_pass_cycles), 256'(new_out.last_pass_cycles), cycle);
  end

  // threshold writes taken by the bank at the unit's own clock edge
  always @(posedge clk) begin
    threshold_writes += old_out.thr_wr_en === 1'b1;
  end

  // stimulus state
  int gate_mode;
  int gate_left;
  int reset_left;
  int fill_address;
  int change_gap;
  int access_gap;

  task automatic band_settings(int b);
    int low;
    int span;

    low  = $urandom_range(200, 0);
    span = $urandom_range(55, 1);
    vlow[8*b +: 8]  = 8'(low);
    vhigh[8*b +: 8] = 8'(low + span);
    recip[16*b +: 16] = $urandom_range(7, 0) == 0 ? 16'($urandom()) : 16'((4096 + span / 2) / span);
  endtask

  task automatic drive();
    int b;

    // resets at random moments
    if (reset_left > 0) begin
      reset_left--;
      rst = 1'b1;
    end else if ($urandom_range(3999, 0) == 0) begin
      reset_left = $urandom_range(6, 0);
      rst = 1'b1;
      resets++;
    end else begin
      rst = 1'b0;
    end

    // the first 256 accesses write every word, so that passes read known data
    acc_valid = 1'b0;
    if (fill_address < 256) begin
      if (!old_out.recal_active && cycle % 2 == 0) begin
        acc_valid = 1'b1;
        acc_write = 1'b1;
        acc_addr  = 8'(fill_address);
        acc_wdata = $urandom();
        fill_address++;
      end
      change      = 1'b0;
      region_open = 1'b1;
      return;
    end

    // ring accesses, some of them during a pass
    if (access_gap > 0) begin
      access_gap--;
    end else begin
      acc_valid  = 1'b1;
      acc_write  = $urandom_range(2, 0) == 0;
      acc_addr   = $urandom();
      acc_wdata  = $urandom();
      access_gap = $urandom_range(3, 0) == 0 ? $urandom_range(2, 0) : $urandom_range(40, 3);
      accesses++;
      refused += old_out.recal_active === 1'b1 || change;
    end

    // operating-point changes: single, back to back, and during a pass
    change = 1'b0;
    if (change_gap > 0) begin
      change_gap--;
    end else begin
      change     = 1'b1;
      change_gap = $urandom_range(3, 0) == 0 ? $urandom_range(80, 0) : $urandom_range(300, 60);
      changes++;
      changes_in_pass += old_out.recal_active === 1'b1;
    end
    if (change || $urandom_range(9, 0) == 0) begin
      b         = band;
      volt_code = 8'(vlow[8*b +: 8] + $signed($urandom_range(70, 0)) - 8);
    end
    if ($urandom_range(49, 0) == 0) begin
      band = $urandom();
    end

    // settings
    if ($urandom_range(99, 0) == 0) begin
      band_settings($urandom_range(3, 0));
    end
    if ($urandom_range(199, 0) == 0) begin
      guard = $urandom_range(3, 0) == 0 ? 8'($urandom()) : 8'($urandom_range(32, 0));
    end

    // clock mode: free, opened as the hub does with random extra edges, or gated at random
    if (gate_left == 0) begin
      gate_mode = $urandom_range(2, 0);
      gate_left = $urandom_range(3000, 300);
    end
    gate_left--;
    case (gate_mode)
      0:       region_open = 1'b1;
      1:       region_open = rst || change || acc_valid || old_out.recal_active !== 1'b0 || $urandom_range(99, 0) < 30;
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
    reset_left   = 0;
    fill_address = 0;
    change_gap   = 0;
    access_gap   = 0;
    resets       = 0;
    region_open  = 1'b1;
    rst          = 1'b1;
    change       = 1'b0;
    volt_code    = '0;
    band         = '0;
    guard        = '0;
    acc_valid    = 1'b0;
    acc_write    = 1'b0;
    acc_addr     = '0;
    acc_wdata    = '0;
    for (int b = 0; b < 4; b++) begin
      band_settings(b);
    end

    // reset on a free clock
    repeat (4) @(posedge mclk);
    #0.2;
    rst = 1'b0;
    counting = 1'b1;

    while (cycle < cycles && errors < 20) begin
      @(posedge mclk);
      cycle++;
      #0.2;
      drive();
    end
    @(posedge mclk);

    finish("calibration", seed, cycle,
           $sformatf("%0d resets, %0d changes (%0d during a pass), %0d threshold writes, %0d ring accesses (%0d met a pass)",
                     resets, changes, changes_in_pass, threshold_writes, accesses, refused));
  end

endmodule
