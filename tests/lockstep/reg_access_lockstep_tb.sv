`timescale 1ns/1ps
module reg_access_lockstep_tb;

  import avs_pkg::*;
  import lockstep_pkg::*;

  logic               clk_free;
  logic [4:0]         region_open;
  logic               clk_reduce;
  logic               clk_droop;
  logic               clk_hist;
  logic               clk_trace;
  logic               clk_cal;
  logic               rst;
  logic               ring_reset;
  logic               access_req;
  logic [15:0]        access_addr;
  logic [31:0]        access_wdata;
  logic               access_write;
  logic               response_ack;
  logic [7:0]         hist_acc_done;
  logic [7:0]         hist_acc_refused;
  logic [255:0]       hist_acc_rdata;
  logic               trace_acc_done;
  logic               trace_acc_refused;
  logic [31:0]        trace_acc_rdata;
  logic [31:0]        trace_status;
  logic               cal_acc_done;
  logic               cal_acc_refused;
  logic [31:0]        cal_acc_rdata;
  logic [7:0]         thr_rd_data;
  logic               recal_active;
  logic               outstanding;
  logic               code_received;
  logic [7:0]         volt_code;
  logic [7:0]         last_pass_cycles;
  logic [7:0]         last_code;
  logic [3:0]         sequence_number;
  logic signed [15:0] integral;

  typedef struct packed {
    logic          access_ack;
    logic          response_req;
    logic [1:0]    response_status;
    logic [31:0]   response_rdata;
    logic [4:0]    access_regions;
    logic [9:0]    thr_up1;
    logic [9:0]    thr_up2;
    logic [9:0]    thr_up3;
    logic [9:0]    thr_down1;
    logic [9:0]    thr_down2;
    logic [9:0]    thr_down3;
    logic [7:0]    thr_dwell;
    logic [7:0]    droop_depth;
    logic [9:0]    hist_base;
    logic [2:0]    hist_shift;
    logic [7:0]    hist_run;
    logic [7:0]    hist_acc_valid;
    logic          hist_acc_clear;
    logic [5:0]    hist_acc_addr;
    logic [7:0]    trace_rate;
    logic [2:0]    trace_mask;
    logic [9:0]    trace_level;
    logic [8:0]    trace_post;
    logic          trace_cmd_valid;
    logic [2:0]    trace_cmd;
    logic          trace_acc_valid;
    logic [9:0]    trace_acc_addr;
    logic [1:0]    cal_band;
    logic [7:0]    cal_guard;
    logic [31:0]   cal_vlow;
    logic [31:0]   cal_vhigh;
    logic [63:0]   cal_recip;
    logic          band_write;
    logic          cal_acc_valid;
    logic          cal_acc_write;
    logic [7:0]    cal_acc_addr;
    logic [31:0]   cal_acc_wdata;
    logic [6:0]    thr_rd_index;
    logic          loop_enable;
    logic [4:0]    loop_period;
    logic [9:0]    loop_target;
    logic [3:0]    loop_kp;
    logic [3:0]    loop_ki;
    logic [7:0]    loop_vbase;
    logic [7:0]    loop_vmin;
    logic [7:0]    loop_vmax;
    logic          loop_clear;
  } outputs_t;

  outputs_t old_out;
  outputs_t new_out;

  int unsigned seed;
  longint      cycles;
  longint      cycle;
  int          resets;
  int          ring_resets;
  int          requests;
  int          responses;
  int          abandoned;
  int          register_writes;
  int          unit_accesses;
  int          status_count [4];

  initial begin
    clk_free = 1'b0;
    forever #0.5 clk_free = ~clk_free;
  end

  // region gates of the hub, opened by the bench
  clock_gate u_gate_reduce (
    .clk         (clk_free),
    .enable      (region_open[REGION_REDUCE]),
    .test_enable (1'b0),
    .gated_clk   (clk_reduce)
  );

  clock_gate u_gate_droop (
    .clk         (clk_free),
    .enable      (region_open[REGION_DROOP]),
    .test_enable (1'b0),
    .gated_clk   (clk_droop)
  );

  clock_gate u_gate_hist (
    .clk         (clk_free),
    .enable      (region_open[REGION_HIST]),
    .test_enable (1'b0),
    .gated_clk   (clk_hist)
  );

  clock_gate u_gate_trace (
    .clk         (clk_free),
    .enable      (region_open[REGION_TRACE]),
    .test_enable (1'b0),
    .gated_clk   (clk_trace)
  );

  clock_gate u_gate_cal (
    .clk         (clk_free),
    .enable      (region_open[REGION_CAL]),
    .test_enable (1'b0),
    .gated_clk   (clk_cal)
  );

  reg_access_r12 u_old (
    .clk_free          (clk_free),
    .clk_reduce        (clk_reduce),
    .clk_droop         (clk_droop),
    .clk_hist          (clk_hist),
    .clk_trace         (clk_trace),
    .clk_cal           (clk_cal),
    .rst               (rst),
    .ring_reset        (ring_reset),
    .access_req        (access_req),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_write      (access_write),
    .access_ack        (old_out.access_ack),
    .response_req      (old_out.response_req),
    .response_status   (old_out.response_status),
    .response_rdata    (old_out.response_rdata),
    .response_ack      (response_ack),
    .access_regions    (old_out.access_regions),
    .thr_up1           (old_out.thr_up1),
    .thr_up2           (old_out.thr_up2),
    .thr_up3           (old_out.thr_up3),
    .thr_down1         (old_out.thr_down1),
    .thr_down2         (old_out.thr_down2),
    .thr_down3         (old_out.thr_down3),
    .thr_dwell         (old_out.thr_dwell),
    .droop_depth       (old_out.droop_depth),
    .hist_base         (old_out.hist_base),
    .hist_shift        (old_out.hist_shift),
    .hist_run          (old_out.hist_run),
    .hist_acc_valid    (old_out.hist_acc_valid),
    .hist_acc_clear    (old_out.hist_acc_clear),
    .hist_acc_addr     (old_out.hist_acc_addr),
    .hist_acc_done     (hist_acc_done),
    .hist_acc_refused  (hist_acc_refused),
    .hist_acc_rdata    (hist_acc_rdata),
    .trace_rate        (old_out.trace_rate),
    .trace_mask        (old_out.trace_mask),
    .trace_level       (old_out.trace_level),
    .trace_post        (old_out.trace_post),
    .trace_cmd_valid   (old_out.trace_cmd_valid),
    .trace_cmd         (old_out.trace_cmd),
    .trace_acc_valid   (old_out.trace_acc_valid),
    .trace_acc_addr    (old_out.trace_acc_addr),
    .trace_acc_done    (trace_acc_done),
    .trace_acc_refused (trace_acc_refused),
    .trace_acc_rdata   (trace_acc_rdata),
    .trace_status      (trace_status),
    .cal_band          (old_out.cal_band),
    .cal_guard         (old_out.cal_guard),
    .cal_vlow          (old_out.cal_vlow),
    .cal_vhigh         (old_out.cal_vhigh),
    .cal_recip         (old_out.cal_recip),
    .band_write        (old_out.band_write),
    .cal_acc_valid     (old_out.cal_acc_valid),
    .cal_acc_write     (old_out.cal_acc_write),
    .cal_acc_addr      (old_out.cal_acc_addr),
    .cal_acc_wdata     (old_out.cal_acc_wdata),
    .cal_acc_done      (cal_acc_done),
    .cal_acc_refused   (cal_acc_refused),
    .cal_acc_rdata     (cal_acc_rdata),
    .thr_rd_index      (old_out.thr_rd_index),
    .thr_rd_data       (thr_rd_data),
    .loop_enable       (old_out.loop_enable),
    .loop_period       (old_out.loop_period),
    .loop_target       (old_out.loop_target),
    .loop_kp           (old_out.loop_kp),
    .loop_ki           (old_out.loop_ki),
    .loop_vbase        (old_out.loop_vbase),
    .loop_vmin         (old_out.loop_vmin),
    .loop_vmax         (old_out.loop_vmax),
    .loop_clear        (old_out.loop_clear),
    .recal_active      (recal_active),
    .outstanding       (outstanding),
    .code_received     (code_received),
    .volt_code         (volt_code),
    .last_pass_cycles  (last_pass_cycles),
    .last_code         (last_code),
    .sequence_number   (sequence_number),
    .integral          (integral)
  );

  reg_access u_new (
    .clk_free          (clk_free),
    .clk_reduce        (clk_reduce),
    .clk_droop         (clk_droop),
    .clk_hist          (clk_hist),
    .clk_trace         (clk_trace),
    .clk_cal           (clk_cal),
    .rst               (rst),
    .scan_en           (1'b0),
    .ring_reset        (ring_reset),
    .access_req        (access_req),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_write      (access_write),
    .access_ack        (new_out.access_ack),
    .response_req      (new_out.response_req),
    .response_status   (new_out.response_status),
    .response_rdata    (new_out.response_rdata),
    .response_ack      (response_ack),
    .access_regions    (new_out.access_regions),
    .thr_up1           (new_out.thr_up1),
    .thr_up2           (new_out.thr_up2),
    .thr_up3           (new_out.thr_up3),
    .thr_down1         (new_out.thr_down1),
    .thr_down2         (new_out.thr_down2),
    .thr_down3         (new_out.thr_down3),
    .thr_dwell         (new_out.thr_dwell),
    .droop_depth       (new_out.droop_depth),
    .hist_base         (new_out.hist_base),
    .hist_shift        (new_out.hist_shift),
    .hist_run          (new_out.hist_run),
    .hist_acc_valid    (new_out.hist_acc_valid),
    .hist_acc_clear    (new_out.hist_acc_clear),
    .hist_acc_addr     (new_out.hist_acc_addr),
    .hist_acc_done     (hist_acc_done),
    .hist_acc_refused  (hist_acc_refused),
    .hist_acc_rdata    (hist_acc_rdata),
    .trace_rate        (new_out.trace_rate),
    .trace_mask        (new_out.trace_mask),
    .trace_level       (new_out.trace_level),
    .trace_post        (new_out.trace_post),
    .trace_cmd_valid   (new_out.trace_cmd_valid),
    .trace_cmd         (new_out.trace_cmd),
    .trace_acc_valid   (new_out.trace_acc_valid),
    .trace_acc_addr    (new_out.trace_acc_addr),
    .trace_acc_done    (trace_acc_done),
    .trace_acc_refused (trace_acc_refused),
    .trace_acc_rdata   (trace_acc_rdata),
    .trace_status      (trace_status),
    .cal_band          (new_out.cal_band),
    .cal_guard         (new_out.cal_guard),
    .cal_vlow          (new_out.cal_vlow),
    .cal_vhigh         (new_out.cal_vhigh),
    .cal_recip         (new_out.cal_recip),
    .band_write        (new_out.band_write),
    .cal_acc_valid     (new_out.cal_acc_valid),
    .cal_acc_write     (new_out.cal_acc_write),
    .cal_acc_addr      (new_out.cal_acc_addr),
    .cal_acc_wdata     (new_out.cal_acc_wdata),
    .cal_acc_done      (cal_acc_done),
    .cal_acc_refused   (cal_acc_refused),
    .cal_acc_rdata     (cal_acc_rdata),
    .thr_rd_index      (new_out.thr_rd_index),
    .thr_rd_data       (thr_rd_data),
    .loop_enable       (new_out.loop_enable),
    .loop_period       (new_out.loop_period),
    .loop_target       (new_out.loop_target),
    .loop_kp           (new_out.loop_kp),
    .loop_ki           (new_out.loop_ki),
    .loop_vbase        (new_out.loop_vbase),
    .loop_vmin         (new_out.loop_vmin),
    .loop_vmax         (new_out.loop_vmax),
    .loop_clear        (new_out.loop_clear),
    .recal_active      (recal_active),
    .outstanding       (outstanding),
    .code_received     (code_received),
    .volt_code         (volt_code),
    .last_pass_cycles  (last_pass_cycles),
    .last_code         (last_code),
    .sequence_number   (sequence_number),
    .integral          (integral)
  );

  always @(posedge clk_free) begin
    compare("access_ack", 256'(old_out.access_ack), 256'(new_out.access_ack), cycle);
    compare("response_req", 256'(old_out.response_req), 256'(new_out.response_req), cycle);
    compare("response_status", 256'(old_out.response_status), 256'(new_out.response_status), cycle);
    compare("response_rdata", 256'(old_out.response_rdata), 256'(new_out.response_rdata), cycle);
    compare("access_regions", 256'(old_out.access_regions), 256'(new_out.access_regions), cycle);
    compare("thr_up1", 256'(old_out.thr_up1), 256'(new_out.thr_up1), cycle);
    compare("thr_up2", 256'(old_out.thr_up2), 256'(new_out.thr_up2), cycle);
    compare("thr_up3", 256'(old_out.thr_up3), 256'(new_out.thr_up3), cycle);
    compare("thr_down1", 256'(old_out.thr_down1), 256'(new_out.thr_down1), cycle);
    compare("thr_down2", 256'(old_out.thr_down2), 256'(new_out.thr_down2), cycle);
    compare("thr_down3", 256'(old_out.thr_down3), 256'(new_out.thr_down3), cycle);
    compare("thr_dwell", 256'(old_out.thr_dwell), 256'(new_out.thr_dwell), cycle);
    compare("droop_depth", 256'(old_out.droop_depth), 256'(new_out.droop_depth), cycle);
    compare("hist_base", 256'(old_out.hist_base), 256'(new_out.hist_base), cycle);
    compare("hist_shift", 256'(old_out.hist_shift), 256'(new_out.hist_shift), cycle);
    compare("hist_run", 256'(old_out.hist_run), 256'(new_out.hist_run), cycle);
    compare("hist_acc_valid", 256'(old_out.hist_acc_valid), 256'(new_out.hist_acc_valid), cycle);
    compare("hist_acc_clear", 256'(old_out.hist_acc_clear), 256'(new_out.hist_acc_clear), cycle);
    compare("hist_acc_addr", 256'(old_out.hist_acc_addr), 256'(new_out.hist_acc_addr), cycle);
    compare("trace_rate", 256'(old_out.trace_rate), 256'(new_out.trace_rate), cycle);
    compare("trace_mask", 256'(old_out.trace_mask), 256'(new_out.trace_mask), cycle);
    compare("trace_level", 256'(old_out.trace_level), 256'(new_out.trace_level), cycle);
    compare("trace_post", 256'(old_out.trace_post), 256'(new_out.trace_post), cycle);
    compare("trace_cmd_valid", 256'(old_out.trace_cmd_valid), 256'(new_out.trace_cmd_valid), cycle);
    compare("trace_cmd", 256'(old_out.trace_cmd), 256'(new_out.trace_cmd), cycle);
    compare("trace_acc_valid", 256'(old_out.trace_acc_valid), 256'(new_out.trace_acc_valid), cycle);
    compare("trace_acc_addr", 256'(old_out.trace_acc_addr), 256'(new_out.trace_acc_addr), cycle);
    compare("cal_band", 256'(old_out.cal_band), 256'(new_out.cal_band), cycle);
    compare("cal_guard", 256'(old_out.cal_guard), 256'(new_out.cal_guard), cycle);
    compare("cal_vlow", 256'(old_out.cal_vlow), 256'(new_out.cal_vlow), cycle);
    compare("cal_vhigh", 256'(old_out.cal_vhigh), 256'(new_out.cal_vhigh), cycle);
    compare("cal_recip", 256'(old_out.cal_recip), 256'(new_out.cal_recip), cycle);
    compare("band_write", 256'(old_out.band_write), 256'(new_out.band_write), cycle);
    compare("cal_acc_valid", 256'(old_out.cal_acc_valid), 256'(new_out.cal_acc_valid), cycle);
    compare("cal_acc_write", 256'(old_out.cal_acc_write), 256'(new_out.cal_acc_write), cycle);
    compare("cal_acc_addr", 256'(old_out.cal_acc_addr), 256'(new_out.cal_acc_addr), cycle);
    compare("cal_acc_wdata", 256'(old_out.cal_acc_wdata), 256'(new_out.cal_acc_wdata), cycle);
    compare("thr_rd_index", 256'(old_out.thr_rd_index), 256'(new_out.thr_rd_index), cycle);
    compare("loop_enable", 256'(old_out.loop_enable), 256'(new_out.loop_enable), cycle);
    compare("loop_period", 256'(old_out.loop_period), 256'(new_out.loop_period), cycle);
    compare("loop_target", 256'(old_out.loop_target), 256'(new_out.loop_target), cycle);
    compare("loop_kp", 256'(old_out.loop_kp), 256'(new_out.loop_kp), cycle);
    compare("loop_ki", 256'(old_out.loop_ki), 256'(new_out.loop_ki), cycle);
    compare("loop_vbase", 256'(old_out.loop_vbase), 256'(new_out.loop_vbase), cycle);
    compare("loop_vmin", 256'(old_out.loop_vmin), 256'(new_out.loop_vmin), cycle);
    compare("loop_vmax", 256'(old_out.loop_vmax), 256'(new_out.loop_vmax), cycle);
    compare("loop_clear", 256'(old_out.loop_clear), 256'(new_out.loop_clear), cycle);
  end

  // how often each settings word changed, to show that the traffic reaches all of them
  outputs_t previous_out;

  always @(posedge clk_free) begin
    if (counting) begin
      note_change("thr_up1", old_out.thr_up1 !== previous_out.thr_up1);
      note_change("thr_up2", old_out.thr_up2 !== previous_out.thr_up2);
      note_change("thr_up3", old_out.thr_up3 !== previous_out.thr_up3);
      note_change("thr_down1", old_out.thr_down1 !== previous_out.thr_down1);
      note_change("thr_down2", old_out.thr_down2 !== previous_out.thr_down2);
      note_change("thr_down3", old_out.thr_down3 !== previous_out.thr_down3);
      note_change("thr_dwell", old_out.thr_dwell !== previous_out.thr_dwell);
      note_change("droop_depth", old_out.droop_depth !== previous_out.droop_depth);
      note_change("hist_base", old_out.hist_base !== previous_out.hist_base);
      note_change("hist_shift", old_out.hist_shift !== previous_out.hist_shift);
      note_change("hist_run", old_out.hist_run !== previous_out.hist_run);
      note_change("trace_rate", old_out.trace_rate !== previous_out.trace_rate);
      note_change("trace_mask", old_out.trace_mask !== previous_out.trace_mask);
      note_change("trace_level", old_out.trace_level !== previous_out.trace_level);
      note_change("trace_post", old_out.trace_post !== previous_out.trace_post);
      note_change("cal_band", old_out.cal_band !== previous_out.cal_band);
      note_change("cal_guard", old_out.cal_guard !== previous_out.cal_guard);
      note_change("loop_enable", old_out.loop_enable !== previous_out.loop_enable);
      note_change("loop_period", old_out.loop_period !== previous_out.loop_period);
      note_change("loop_target", old_out.loop_target !== previous_out.loop_target);
      note_change("loop_kp", old_out.loop_kp !== previous_out.loop_kp);
      note_change("loop_ki", old_out.loop_ki !== previous_out.loop_ki);
      note_change("loop_vbase", old_out.loop_vbase !== previous_out.loop_vbase);
      note_change("loop_vmin", old_out.loop_vmin !== previous_out.loop_vmin);
      note_change("loop_vmax", old_out.loop_vmax !== previous_out.loop_vmax);
      for (int b = 0; b < 4; b++) begin
        note_change($sformatf("cal_vlow[%0d]", b), old_out.cal_vlow[8*b +: 8] !== previous_out.cal_vlow[8*b +: 8]);
        note_change($sformatf("cal_vhigh[%0d]", b), old_out.cal_vhigh[8*b +: 8] !== previous_out.cal_vhigh[8*b +: 8]);
        note_change($sformatf("cal_recip[%0d]", b), old_out.cal_recip[16*b +: 16] !== previous_out.cal_recip[16*b +: 16]);
      end
    end
    previous_out = old_out;
  end

  // stimulus state
  typedef enum {
    RING_IDLE,
    RING_REQUEST,
    RING_RESPONSE,
    RING_RESPONSE_DONE
  } ring_state_t;

  localparam logic [15:0] SETTINGS [30] = '{
    ADDR_ID, ADDR_STATUS, ADDR_CAL_STATUS, ADDR_THR_UP1, ADDR_THR_UP2, ADDR_THR_UP3, ADDR_THR_DOWN1,
    ADDR_THR_DOWN2, ADDR_THR_DOWN3, ADDR_THR_DWELL, ADDR_DROOP_DEPTH, ADDR_HIST_BASE, ADDR_HIST_SHIFT,
    ADDR_HIST_RUN, ADDR_HIST_CLEAR, ADDR_TRACE_CMD, ADDR_TRACE_RATE, ADDR_TRACE_MASK, ADDR_TRACE_LEVEL,
    ADDR_TRACE_POST, ADDR_TRACE_STATUS, ADDR_CAL_BAND, ADDR_CAL_GUARD, ADDR_LOOP_CTRL, ADDR_LOOP_TARGET,
    ADDR_LOOP_GAIN, ADDR_LOOP_VBASE, ADDR_LOOP_VMIN, ADDR_LOOP_VMAX, ADDR_LOOP_STATUS
  };

  ring_state_t ring_state;
  int          ring_delay;
  int          ring_timer;
  int          ring_gap;
  int          reset_left;
  int          ring_reset_left;
  bit          rst_before;
  int          gate_mode;
  int          gate_left;
  int          hist_countdown [8];
  int          trace_countdown;
  int          cal_countdown;
  logic [4:0]  regions_at_edge;
  logic        rst_at_edge;
  bit          register_request;

  // the hub registers the region requests at the edge
  always @(posedge clk_free) begin
    regions_at_edge = old_out.access_regions;
    rst_at_edge     = rst;
  end

  function automatic logic [15:0] pick_address();
    case ($urandom_range(99, 0)) inside
      [0:39]:  return SETTINGS[$urandom_range(29, 0)];
      [40:54]: return 16'h0060 + 16'($urandom_range(15, 0));
      [55:64]: return 16'h1000 + 16'($urandom_range(255, 0));
      [65:74]: return 16'h2000 + 16'($urandom_range(511, 0));
      [75:82]: return 16'h3000 + 16'($urandom_range(1023, 0));
      [83:89]: return 16'h4000 + 16'($urandom_range(127, 0));
      [90:94]: return SETTINGS[$urandom_range(29, 0)] + 16'($urandom_range(6, 1));
      default: return 16'($urandom());
    endcase
  endfunction

  task automatic ring_side();
    logic [15:0] address;

    // a ring reset returns the ring side to idle
    if (ring_reset) begin
      ring_state   = RING_IDLE;
      access_req   = 1'b0;
      response_ack = 1'b0;
      ring_gap     = $urandom_range(1, 0) ? 0 : $urandom_range(8, 1);
      return;
    end

    // a handshake cut off by a reset is given up
    ring_timer++;
    if (ring_state != RING_IDLE && ring_timer > 300) begin
      ring_state   = RING_IDLE;
      access_req   = 1'b0;
      response_ack = 1'b0;
      abandoned++;
    end

    // the synchronizers of the ring side add their own delay
    if (ring_delay > 0) begin
      ring_delay--;
      return;
    end

    case (ring_state)
      RING_IDLE: begin
        if ($urandom_range(3, 0) == 0) begin
          access_addr  = $urandom();
          access_wdata = $urandom();
          access_write = $urandom();
        end
        if (ring_gap > 0) begin
          ring_gap--;
        end else if (!rst && old_out.access_ack === 1'b0) begin
          address          = pick_address();
          access_addr      = address;
          access_write     = $urandom_range(1, 0);
          access_wdata     = $urandom_range(1, 0) ? $urandom() : 32'($urandom_range(65535, 0));
          access_req       = 1'b1;
          register_request = access_write && address < 16'h0080;
          ring_state       = RING_REQUEST;
          ring_timer       = 0;
          requests++;
        end
      end
      RING_REQUEST: begin
        if (old_out.access_ack === 1'b1) begin
          access_req = 1'b0;
          ring_state = RING_RESPONSE;
          ring_delay = $urandom_range(3, 0);
        end
      end
      RING_RESPONSE: begin
        if (old_out.response_req === 1'b1) begin
          response_ack = 1'b1;
          ring_state   = RING_RESPONSE_DONE;
          ring_delay   = $urandom_range(3, 0);
          responses++;
          status_count[old_out.response_status]++;
          register_writes += register_request && old_out.response_status == STATUS_OK;
        end
      end
      default: begin
        if (old_out.response_req === 1'b0) begin
          response_ack = 1'b0;
          ring_state   = RING_IDLE;
          ring_gap     = $urandom_range(3, 0) == 0 ? 0 : $urandom_range(12, 1);
        end
      end
    endcase
  endtask

  // the units answer at random delays, now and then refused
  task automatic unit_answers();
    for (int c = 0; c < 8; c++) begin
      hist_acc_done[c]    = 1'b0;
      hist_acc_refused[c] = $urandom_range(1, 0);
      if (hist_countdown[c] > 0) begin
        hist_countdown[c]--;
        if (hist_countdown[c] == 0) begin
          hist_acc_done[c]    = 1'b1;
          hist_acc_refused[c] = $urandom_range(4, 0) == 0;
        end
      end else if ($urandom_range(499, 0) == 0) begin
        hist_acc_done[c] = 1'b1;
      end
      if (old_out.hist_acc_valid[c] === 1'b1) begin
        hist_countdown[c] = $urandom_range(6, 1);
        unit_accesses++;
      end
    end

    trace_acc_done    = 1'b0;
    trace_acc_refused = $urandom_range(1, 0);
    if (trace_countdown > 0) begin
      trace_countdown--;
      if (trace_countdown == 0) begin
        trace_acc_done    = 1'b1;
        trace_acc_refused = $urandom_range(3, 0) == 0;
      end
    end
    if (old_out.trace_acc_valid === 1'b1) begin
      trace_countdown = $urandom_range(6, 1);
      unit_accesses++;
    end

    cal_acc_done    = 1'b0;
    cal_acc_refused = $urandom_range(1, 0);
    if (cal_countdown > 0) begin
      cal_countdown--;
      if (cal_countdown == 0) begin
        cal_acc_done    = 1'b1;
        cal_acc_refused = recal_active || $urandom_range(5, 0) == 0;
      end
    end
    if (old_out.cal_acc_valid === 1'b1) begin
      cal_countdown = $urandom_range(3, 0) == 0 ? $urandom_range(6, 2) : 1;
      unit_accesses++;
    end

    for (int w = 0; w < 8; w++) begin
      hist_acc_rdata[32*w +: 32] = $urandom();
    end
    trace_acc_rdata = $urandom();
    cal_acc_rdata   = $urandom();
    thr_rd_data     = $urandom();
  endtask

  task automatic status_inputs();
    if ($urandom_range(19, 0) == 0) begin
      recal_active = $urandom();
    end
    if ($urandom_range(19, 0) == 0) begin
      outstanding   = $urandom();
      code_received = $urandom();
    end
    if ($urandom_range(19, 0) == 0) begin
      volt_code        = $urandom();
      last_pass_cycles = $urandom();
      last_code        = $urandom();
      sequence_number  = $urandom();
      integral         = $urandom();
    end
    if ($urandom_range(19, 0) == 0) begin
      trace_status = $urandom();
    end
  endtask

  task automatic drive();
    // mclk resets at random moments
    rst_before = rst;
    if (reset_left > 0) begin
      reset_left--;
      rst = 1'b1;
    end else if ($urandom_range(3999, 0) == 0) begin
      reset_left = $urandom_range(20, 0);
      rst        = 1'b1;
      resets++;
    end else begin
      rst = 1'b0;
    end

    // an access right after a reset ends
    if (rst_before && !rst && $urandom_range(1, 0)) begin
      ring_gap = 0;
    end

    // ring resets
    if (ring_reset_left > 0) begin
      ring_reset_left--;
      ring_reset = 1'b1;
    end else if ($urandom_range(2999, 0) == 0) begin
      ring_reset_left = $urandom_range(10, 0);
      ring_reset      = 1'b1;
      ring_resets++;
    end else begin
      ring_reset = 1'b0;
    end

    ring_side();
    unit_answers();
    status_inputs();

    // region clocks: free, opened as the hub does with random extra edges, or gated at random
    if (gate_left == 0) begin
      gate_mode = $urandom_range(2, 0);
      gate_left = $urandom_range(3000, 300);
    end
    gate_left--;
    for (int r = 0; r < 5; r++) begin
      case (gate_mode)
        0:       region_open[r] = 1'b1;
        1:       region_open[r] = rst_at_edge || regions_at_edge[r] === 1'b1 || $urandom_range(99, 0) < 20;
        default: region_open[r] = $urandom_range(99, 0) < 60;
      endcase
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 40000;
    end
    process::self().srandom(seed);

    cycle            = 0;
    resets           = 0;
    ring_resets      = 0;
    requests         = 0;
    responses        = 0;
    abandoned        = 0;
    register_writes  = 0;
    unit_accesses    = 0;
    status_count     = '{default: 0};
    ring_state       = RING_IDLE;
    ring_delay       = 0;
    ring_timer       = 0;
    ring_gap         = 0;
    reset_left       = 0;
    ring_reset_left  = 0;
    gate_left        = 0;
    hist_countdown   = '{default: 0};
    trace_countdown  = 0;
    cal_countdown    = 0;
    register_request = 1'b0;
    region_open      = '1;
    rst              = 1'b1;
    ring_reset       = 1'b1;
    access_req       = 1'b0;
    access_addr      = '0;
    access_wdata     = '0;
    access_write     = 1'b0;
    response_ack     = 1'b0;
    hist_acc_done    = '0;
    hist_acc_refused = '0;
    hist_acc_rdata   = '0;
    trace_acc_done   = 1'b0;
    trace_acc_refused = 1'b0;
    trace_acc_rdata  = '0;
    trace_status     = '0;
    cal_acc_done     = 1'b0;
    cal_acc_refused  = 1'b0;
    cal_acc_rdata    = '0;
    thr_rd_data      = '0;
    recal_active     = 1'b0;
    outstanding      = 1'b0;
    code_received    = 1'b0;
    volt_code        = '0;
    last_pass_cycles = '0;
    last_code        = '0;
    sequence_number  = '0;
    integral         = '0;

    // reset on free clocks, then an access in the first cycle after it
    repeat (4) @(posedge clk_free);
    #0.2;
    rst        = 1'b0;
    ring_reset = 1'b0;
    counting   = 1'b1;

    while (cycle < cycles && errors < 20) begin
      @(posedge clk_free);
      cycle++;
      #0.2;
      drive();
    end
    @(posedge clk_free);

    finish("reg_access", seed, cycle,
           $sformatf({"%0d resets, %0d ring resets, %0d requests, %0d responses (ok %0d, refused %0d, bad %0d), ",
                      "%0d register writes answered ok, %0d unit accesses, %0d handshakes given up"},
                     resets, ring_resets, requests, responses, status_count[STATUS_OK],
                     status_count[STATUS_REFUSED], status_count[STATUS_BAD], register_writes, unit_accesses,
                     abandoned));
  end

endmodule
