module bourne_avs #(
  parameter int DROOP_WINDOW = 9
) (
  input  logic         mclk,
  input  logic         mclk_rst_n,
  input  logic [767:0] mon_code,
  input  logic [63:0]  mon_valid,
  input  logic [63:0]  mon_edge,
  output logic [15:0]  thr_level,
  input  logic         pmc_clk,
  input  logic         pmc_rst_n,
  output logic         pmc_req_valid,
  output logic [15:0]  pmc_req_data,
  input  logic         pmc_req_ready,
  input  logic         pmc_volt_valid,
  input  logic [7:0]   pmc_volt_code,
  output logic         pmc_volt_ready,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic         scan_mode,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [17:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [17:0]  scan_out
);

  // clocks and resets
  logic                clk_input;
  logic                clk_reduce;
  logic                clk_droop;
  logic                clk_hist;
  logic                clk_trace;
  logic                clk_cal;
  logic                mclk_rst;
  logic                pmc_rst;
  logic                ring_rst;
  logic                pmc_rst_seen;
  logic                ring_rst_seen;
  logic                pmc_reset_mclk;
  logic                ring_reset_mclk;
  logic                mclk_reset_pmc;
  logic                mclk_reset_ring;
  logic [4:0]          access_regions;
  logic                tick;
  logic                change;

  // monitor path
  logic [7:0]          core_enable_q;
  logic [63:0]         pos_valid;
  logic [255:0]        pos;
  logic [63:0]         pos_edge;
  logic [1023:0]       thresholds;
  logic [63:0]         slack_valid;
  logic [639:0]        slack;
  logic [7:0]          core_valid;
  logic [79:0]         core_slack;
  logic [23:0]         core_index;
  logic [7:0]          droop_q;
  logic                level_changed_q;
  logic                cluster_valid;
  logic signed [9:0]   cluster_slack;
  logic [5:0]          cluster_index;
  logic [7:0]          cluster_droop;
  logic                period_seen;
  logic signed [9:0]   period_worst;
  logic                period_droop;
  logic                period_throttled;

  // settings
  logic signed [9:0]   thr_up1;
  logic signed [9:0]   thr_up2;
  logic signed [9:0]   thr_up3;
  logic signed [9:0]   thr_down1;
  logic signed [9:0]   thr_down2;
  logic signed [9:0]   thr_down3;
  logic [7:0]          thr_dwell;
  logic [7:0]          droop_depth;
  logic signed [9:0]   hist_base;
  logic [2:0]          hist_shift;
  logic [7:0]          hist_run;
  logic [7:0]          trace_rate;
  logic [2:0]          trace_mask;
  logic signed [9:0]   trace_level;
  logic [8:0]          trace_post;
  logic [1:0]          cal_band;
  logic [7:0]          cal_guard;
  logic [31:0]         cal_vlow;
  logic [31:0]         cal_vhigh;
  logic [63:0]         cal_recip;
  logic                loop_enable;
  logic [4:0]          loop_period;
  logic signed [9:0]   loop_target;
  logic [3:0]          loop_kp;
  logic [3:0]          loop_ki;
  logic [7:0]          loop_vbase;
  logic [7:0]          loop_vmin;
  logic [7:0]          loop_vmax;
  logic                loop_clear;
  logic                band_write;

  // unit access
  logic [7:0]          hist_acc_valid;
  logic                hist_acc_clear;
  logic [5:0]          hist_acc_addr;
  logic [7:0]          hist_acc_done;
  logic [7:0]          hist_acc_refused;
  logic [255:0]        hist_acc_rdata;
  logic                trace_cmd_valid;
  logic [2:0]          trace_cmd;
  logic                trace_acc_valid;
  logic [9:0]          trace_acc_addr;
  logic                trace_acc_done;
  logic                trace_acc_refused;
  logic [31:0]         trace_acc_rdata;
  logic [31:0]         trace_status;
  logic                trace_active;
  logic                cal_acc_valid;
  logic                cal_acc_write;
  logic [7:0]          cal_acc_addr;
  logic [31:0]         cal_acc_wdata;
  logic                cal_acc_done;
  logic                cal_acc_refused;
  logic [31:0]         cal_acc_rdata;
  logic [6:0]          thr_rd_index;
  logic [7:0]          thr_rd_data;

  // calibration and loop
  logic                thr_wr_en;
  logic [5:0]          thr_wr_monitor;
  logic [7:0]          thr_wr_rise;
  logic [7:0]          thr_wr_fall;
  logic                thr_write_soon;
  logic                recal_active;
  logic [7:0]          last_pass_cycles;
  logic                code_take;
  logic [7:0]          volt_code;
  logic                code_received;
  logic                outstanding;
  logic                loop_busy;
  logic [7:0]          last_code;
  logic [3:0]          sequence_number;
  logic signed [15:0]  integral;

  // crossings
  logic                pmc_req;
  logic [15:0]         pmc_req_word;
  logic                pmc_req_ack;
  logic                pmc_code_req;
  logic [7:0]          pmc_code_data;
  logic                pmc_code_ack;
  logic                access_req;
  logic [15:0]         access_addr;
  logic [31:0]         access_wdata;
  logic                access_write;
  logic                access_ack;
  logic                response_req;
  logic [1:0]          response_status;
  logic [31:0]         response_rdata;
  logic                response_ack;

  // chains are stitched after placement
  assign scan_out = '0;

  clock_hub u_hub (
    .mclk            (mclk),
    .mclk_rst_n      (mclk_rst_n),
    .pmc_clk         (pmc_clk),
    .pmc_rst_n       (pmc_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .mclk_rst        (mclk_rst),
    .pmc_rst         (pmc_rst),
    .ring_rst        (ring_rst),
    .pmc_rst_seen    (pmc_rst_seen),
    .ring_rst_seen   (ring_rst_seen),
    .pmc_reset_mclk  (pmc_reset_mclk),
    .ring_reset_mclk (ring_reset_mclk),
    .mclk_reset_pmc  (mclk_reset_pmc),
    .mclk_reset_ring (mclk_reset_ring),
    .core_enable_q   (core_enable_q),
    .thr_write_soon  (thr_write_soon),
    .recal_active    (recal_active),
    .change_soon     (code_take | band_write),
    .loop_busy       (loop_busy),
    .outstanding     (outstanding),
    .trace_active    (trace_active),
    .access_regions  (access_regions),
    .loop_enable     (loop_enable),
    .loop_period     (loop_period),
    .loop_clear      (loop_clear),
    .tick            (tick),
    .change          (change),
    .clk_input       (clk_input),
    .clk_reduce      (clk_reduce),
    .clk_droop       (clk_droop),
    .clk_hist        (clk_hist),
    .clk_trace       (clk_trace),
    .clk_cal         (clk_cal)
  );

  // monitor path
  mon_input u_input (
    .clk_free      (mclk),
    .clk_input     (clk_input),
    .rst           (mclk_rst),
    .scan_en       (scan_en),
    .mon_code      (mon_code),
    .mon_valid     (mon_valid),
    .mon_edge      (mon_edge),
    .core_enable_q (core_enable_q),
    .pos_valid     (pos_valid),
    .pos           (pos),
    .pos_edge      (pos_edge)
  );

  // The bank is clocked with the calibration region, whose pass is its only writer, so that its flops stand
  // still while codes stream.
  threshold_bank u_thresh (
    .clk        (clk_cal),
    .rst        (mclk_rst),
    .scan_en    (scan_en),
    .wr_en      (thr_wr_en),
    .wr_monitor (thr_wr_monitor),
    .wr_rise    (thr_wr_rise),
    .wr_fall    (thr_wr_fall),
    .thresholds (thresholds),
    .rd_index   (thr_rd_index),
    .rd_data    (thr_rd_data)
  );

  slack_calc u_slack (
    .clk         (clk_reduce),
    .rst         (mclk_rst),
    .pos_valid   (pos_valid),
    .pos         (pos),
    .pos_edge    (pos_edge),
    .thresholds  (thresholds),
    .slack_valid (slack_valid),
    .slack       (slack)
  );

  core_min u_core_min (
    .clk         (clk_reduce),
    .rst         (mclk_rst),
    .slack_valid (slack_valid),
    .slack       (slack),
    .core_valid  (core_valid),
    .core_slack  (core_slack),
    .core_index  (core_index)
  );

  throttle u_throttle (
    .clk             (clk_reduce),
    .rst             (mclk_rst),
    .core_valid      (core_valid),
    .core_slack      (core_slack),
    .up1             (thr_up1),
    .up2             (thr_up2),
    .up3             (thr_up3),
    .down1           (thr_down1),
    .down2           (thr_down2),
    .down3           (thr_down3),
    .dwell           (thr_dwell),
    .recal_active    (recal_active),
    .level           (thr_level),
    .level_changed_q (level_changed_q)
  );

  cluster_min u_cluster_min (
    .clk              (clk_reduce),
    .rst              (mclk_rst),
    .core_valid       (core_valid),
    .core_slack       (core_slack),
    .core_index       (core_index),
    .droop_q          (droop_q),
    .level_nonzero    (|thr_level),
    .tick             (tick),
    .clear            (loop_clear),
    .cluster_valid    (cluster_valid),
    .cluster_slack    (cluster_slack),
    .cluster_index    (cluster_index),
    .cluster_droop    (cluster_droop),
    .period_seen      (period_seen),
    .period_worst     (period_worst),
    .period_droop     (period_droop),
    .period_throttled (period_throttled)
  );

  for (genvar c = 0; c < 8; c++) begin : g_droop
    droop_filter #(
      .WINDOW (DROOP_WINDOW)
    ) u_droop (
      .clk          (clk_droop),
      .rst          (mclk_rst),
      .scan_en      (scan_en),
      .sample_valid (slack_valid[8*c +: 8]),
      .sample       (slack[80*c +: 80]),
      .depth        (droop_depth),
      .droop_q      (droop_q[c])
    );
  end

  for (genvar c = 0; c < 8; c++) begin : g_hist
    hist_bank u_hist (
      .clk         (clk_hist),
      .rst         (mclk_rst),
      .core_valid  (core_valid[c]),
      .core_slack  (core_slack[10*c +: 10]),
      .run         (hist_run[c]),
      .base        (hist_base),
      .shift       (hist_shift),
      .acc_valid   (hist_acc_valid[c]),
      .acc_clear   (hist_acc_clear),
      .acc_addr    (hist_acc_addr),
      .acc_done    (hist_acc_done[c]),
      .acc_refused (hist_acc_refused[c]),
      .acc_rdata   (hist_acc_rdata[32*c +: 32])
    );
  end

  trace_unit u_trace (
    .clk             (clk_trace),
    .rst             (mclk_rst),
    .cluster_valid   (cluster_valid),
    .cluster_slack   (cluster_slack),
    .cluster_index   (cluster_index),
    .cluster_droop   (cluster_droop),
    .level           (thr_level),
    .level_changed_q (level_changed_q),
    .rate            (trace_rate),
    .mask            (trace_mask),
    .trig_level      (trace_level),
    .post            (trace_post),
    .cmd_valid       (trace_cmd_valid),
    .cmd             (trace_cmd),
    .acc_valid       (trace_acc_valid),
    .acc_addr        (trace_acc_addr),
    .acc_done        (trace_acc_done),
    .acc_refused     (trace_acc_refused),
    .acc_rdata       (trace_acc_rdata),
    .status          (trace_status),
    .active          (trace_active)
  );

  // calibration and voltage loop
  calibration u_cal (
    .clk              (clk_cal),
    .rst              (mclk_rst),
    .scan_en          (scan_en),
    .change           (change),
    .volt_code        (volt_code),
    .band             (cal_band),
    .vlow             (cal_vlow),
    .vhigh            (cal_vhigh),
    .recip            (cal_recip),
    .guard            (cal_guard),
    .acc_valid        (cal_acc_valid),
    .acc_write        (cal_acc_write),
    .acc_addr         (cal_acc_addr),
    .acc_wdata        (cal_acc_wdata),
    .acc_done         (cal_acc_done),
    .acc_refused      (cal_acc_refused),
    .acc_rdata        (cal_acc_rdata),
    .thr_wr_en        (thr_wr_en),
    .thr_wr_monitor   (thr_wr_monitor),
    .thr_wr_rise      (thr_wr_rise),
    .thr_wr_fall      (thr_wr_fall),
    .thr_write_soon   (thr_write_soon),
    .recal_active     (recal_active),
    .last_pass_cycles (last_pass_cycles)
  );

  volt_loop u_loop (
    .clk_free         (mclk),
    .clk              (clk_cal),
    .rst              (mclk_rst),
    .pmc_reset        (pmc_reset_mclk),
    .tick             (tick),
    .clear            (loop_clear),
    .period_seen      (period_seen),
    .period_worst     (period_worst),
    .period_droop     (period_droop),
    .period_throttled (period_throttled),
    .target           (loop_target),
    .kp               (loop_kp),
    .ki               (loop_ki),
    .vbase            (loop_vbase),
    .vmin             (loop_vmin),
    .vmax             (loop_vmax),
    .band             (cal_band),
    .code_req         (pmc_code_req),
    .code_data        (pmc_code_data),
    .code_ack         (pmc_code_ack),
    .code_take        (code_take),
    .volt_code        (volt_code),
    .code_received    (code_received),
    .req              (pmc_req),
    .req_data         (pmc_req_word),
    .req_ack          (pmc_req_ack),
    .outstanding      (outstanding),
    .busy             (loop_busy),
    .last_code        (last_code),
    .sequence_number  (sequence_number),
    .integral         (integral)
  );

  // power-management controller
  pmc_if u_pmc (
    .pmc_clk        (pmc_clk),
    .rst            (pmc_rst),
    .rst_seen       (pmc_rst_seen),
    .mclk_reset     (mclk_reset_pmc),
    .pmc_req_valid  (pmc_req_valid),
    .pmc_req_data   (pmc_req_data),
    .pmc_req_ready  (pmc_req_ready),
    .pmc_volt_valid (pmc_volt_valid),
    .pmc_volt_code  (pmc_volt_code),
    .pmc_volt_ready (pmc_volt_ready),
    .req            (pmc_req),
    .req_data       (pmc_req_word),
    .req_ack        (pmc_req_ack),
    .code_req       (pmc_code_req),
    .code_data      (pmc_code_data),
    .code_ack       (pmc_code_ack)
  );

  // configuration ring
  ring_if u_ring (
    .ring_clk        (ring_clk),
    .rst             (ring_rst),
    .rst_seen        (ring_rst_seen),
    .mclk_reset      (mclk_reset_ring),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .access_req      (access_req),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_write    (access_write),
    .access_ack      (access_ack),
    .response_req    (response_req),
    .response_status (response_status),
    .response_rdata  (response_rdata),
    .response_ack    (response_ack)
  );

  reg_access u_regs (
    .clk_free          (mclk),
    .clk_reduce        (clk_reduce),
    .clk_droop         (clk_droop),
    .clk_hist          (clk_hist),
    .clk_trace         (clk_trace),
    .clk_cal           (clk_cal),
    .rst               (mclk_rst),
    .scan_en           (scan_en),
    .ring_reset        (ring_reset_mclk),
    .access_req        (access_req),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_write      (access_write),
    .access_ack        (access_ack),
    .response_req      (response_req),
    .response_status   (response_status),
    .response_rdata    (response_rdata),
    .response_ack      (response_ack),
    .access_regions    (access_regions),
    .thr_up1           (thr_up1),
    .thr_up2           (thr_up2),
    .thr_up3           (thr_up3),
    .thr_down1         (thr_down1),
    .thr_down2         (thr_down2),
    .thr_down3         (thr_down3),
    .thr_dwell         (thr_dwell),
    .droop_depth       (droop_depth),
    .hist_base         (hist_base),
    .hist_shift        (hist_shift),
    .hist_run          (hist_run),
    .hist_acc_valid    (hist_acc_valid),
    .hist_acc_clear    (hist_acc_clear),
    .hist_acc_addr     (hist_acc_addr),
    .hist_acc_done     (hist_acc_done),
    .hist_acc_refused  (hist_acc_refused),
    .hist_acc_rdata    (hist_acc_rdata),
    .trace_rate        (trace_rate),
    .trace_mask        (trace_mask),
    .trace_level       (trace_level),
    .trace_post        (trace_post),
    .trace_cmd_valid   (trace_cmd_valid),
    .trace_cmd         (trace_cmd),
    .trace_acc_valid   (trace_acc_valid),
    .trace_acc_addr    (trace_acc_addr),
    .trace_acc_done    (trace_acc_done),
    .trace_acc_refused (trace_acc_refused),
    .trace_acc_rdata   (trace_acc_rdata),
    .trace_status      (trace_status),
    .cal_band          (cal_band),
    .cal_guard         (cal_guard),
    .cal_vlow          (cal_vlow),
    .cal_vhigh         (cal_vhigh),
    .cal_recip         (cal_recip),
    .band_write        (band_write),
    .cal_acc_valid     (cal_acc_valid),
    .cal_acc_write     (cal_acc_write),
    .cal_acc_addr      (cal_acc_addr),
    .cal_acc_wdata     (cal_acc_wdata),
    .cal_acc_done      (cal_acc_done),
    .cal_acc_refused   (cal_acc_refused),
    .cal_acc_rdata     (cal_acc_rdata),
    .thr_rd_index      (thr_rd_index),
    .thr_rd_data       (thr_rd_data),
    .loop_enable       (loop_enable),
    .loop_period       (loop_period),
    .loop_target       (loop_target),
    .loop_kp           (loop_kp),
    .loop_ki           (loop_ki),
    .loop_vbase        (loop_vbase),
    .loop_vmin         (loop_vmin),
    .loop_vmax         (loop_vmax),
    .loop_clear        (loop_clear),
    .recal_active      (recal_active),
    .outstanding       (outstanding),
    .code_received     (code_received),
    .volt_code         (volt_code),
    .last_pass_cycles  (last_pass_cycles),
    .last_code         (last_code),
    .sequence_number   (sequence_number),
    .integral          (integral)
  );

endmodule
