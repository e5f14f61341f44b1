module reg_access
  import avs_pkg::*;
(
  input  logic               clk_free,
  input  logic               clk_reduce,
  input  logic               clk_droop,
  input  logic               clk_hist,
  input  logic               clk_trace,
  input  logic               clk_cal,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               ring_reset,

  // access from the ring_clk side
  input  logic               access_req,
  input  logic [15:0]        access_addr,
  input  logic [31:0]        access_wdata,
  input  logic               access_write,
  output logic               access_ack,

  // response to the ring_clk side
  output logic               response_req,
  output logic [1:0]         response_status,
  output logic [31:0]        response_rdata,
  input  logic               response_ack,

  output logic [4:0]         access_regions,

  // throttle and droop settings
  output logic signed [9:0]  thr_up1,
  output logic signed [9:0]  thr_up2,
  output logic signed [9:0]  thr_up3,
  output logic signed [9:0]  thr_down1,
  output logic signed [9:0]  thr_down2,
  output logic signed [9:0]  thr_down3,
  output logic [7:0]         thr_dwell,
  output logic [7:0]         droop_depth,

  // histograms
  output logic signed [9:0]  hist_base,
  output logic [2:0]         hist_shift,
  output logic [7:0]         hist_run,
  output logic [7:0]         hist_acc_valid,
  output logic               hist_acc_clear,
  output logic [5:0]         hist_acc_addr,
  input  logic [7:0]         hist_acc_done,
  input  logic [7:0]         hist_acc_refused,
  input  logic [255:0]       hist_acc_rdata,

  // trace
  output logic [7:0]         trace_rate,
  output logic [2:0]         trace_mask,
  output logic signed [9:0]  trace_level,
  output logic [8:0]         trace_post,
  output logic               trace_cmd_valid,
  output logic [2:0]         trace_cmd,
  output logic               trace_acc_valid,
  output logic [9:0]         trace_acc_addr,
  input  logic               trace_acc_done,
  input  logic               trace_acc_refused,
  input  logic [31:0]        trace_acc_rdata,
  input  logic [31:0]        trace_status,

  // calibration
  output logic [1:0]         cal_band,
  output logic [7:0]         cal_guard,
  output logic [31:0]        cal_vlow,
  output logic [31:0]        cal_vhigh,
  output logic [63:0]        cal_recip,
  output logic               band_write,
  output logic               cal_acc_valid,
  output logic               cal_acc_write,
  output logic [7:0]         cal_acc_addr,
  output logic [31:0]        cal_acc_wdata,
  input  logic               cal_acc_done,
  input  logic               cal_acc_refused,
  input  logic [31:0]        cal_acc_rdata,
  output logic [6:0]         thr_rd_index,
  input  logic [7:0]         thr_rd_data,

  // voltage loop
  output logic               loop_enable,
  output logic [4:0]         loop_period,
  output logic signed [9:0]  loop_target,
  output logic [3:0]         loop_kp,
  output logic [3:0]         loop_ki,
  output logic [7:0]         loop_vbase,
  output logic [7:0]         loop_vmin,
  output logic [7:0]         loop_vmax,
  output logic               loop_clear,

  // status
  input  logic               recal_active,
  input  logic               outstanding,
  input  logic               code_received,
  input  logic [7:0]         volt_code,
  input  logic [7:0]         last_pass_cycles,
  input  logic [7:0]         last_code,
  input  logic [3:0]         sequence_number,
  input  logic signed [15:0] integral
);

  typedef enum logic [2:0] {
    IDLE,
    WAKE,
    ISSUE,
    WAIT,
    RESPOND,
    RESPONSE_WAIT
  } state_t;

  typedef enum logic [1:0] {
    UNIT_HIST,
    UNIT_TRACE,
    UNIT_CAL
  } unit_t;

  state_t      state_q;
  unit_t       unit_q;
  logic [15:0] addr_q;
  logic [31:0] wdata_q;
  logic        write_q;
  logic        access_req_sync;
  logic        response_ack_sync;
  logic        access_take;

  logic        known;
  logic        writable;
  logic        is_hist_bin;
  logic        is_trace_record;
  logic        is_cal_sram;
  logic        is_unit;
  logic [4:0]  region;
  logic [31:0] read_word;
  logic        bad;
  logic        bad_q;
  logic        hist_bin_q;
  logic        trace_record_q;
  logic        cal_sram_q;
  logic        hist_clear_q;
  logic        reg_write;
  logic        issue;
  logic [1:0]  band_index;

  logic [7:0]  clear_mask;
  logic        clear_running;
  logic        clear_refused;
  logic        unit_start;
  logic [7:0]  pending_q;
  logic        hist_refused_q;
  logic        unit_finished;
  logic        unit_refused;
  logic [31:0] unit_rdata;

  logic [7:0]  vlow_q  [4];
  logic [7:0]  vhigh_q [4];
  logic [15:0] recip_q [4];

  // access crossing
  sync_2ff u_access_req_sync (
    .clk (clk_free),
    .d   (access_req),
    .q   (access_req_sync)
  );

  assign access_take = state_q == IDLE && access_req_sync && !access_ack && !ring_reset;

  always_ff @(posedge clk_free) begin
    if (rst || ring_reset) begin
      access_ack <= 1'b0;
    end else if (access_take) begin
      access_ack <= 1'b1;
    end else if (!access_req_sync) begin
      access_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk_free) begin
    if (access_take) begin
      addr_q  <= access_addr;
      wdata_q <= access_wdata;
      write_q <= access_write;
    end
  end

  // decode and read
  assign band_index   = addr_q[3:2];
  assign thr_rd_index = addr_q[6:0];

  always_comb begin
    known           = 1'b1;
    writable        = 1'b0;
    is_hist_bin     = 1'b0;
    is_trace_record = 1'b0;
    is_cal_sram     = 1'b0;
    region          = '0;
    read_word       = '0;
    case (addr_q)
      ADDR_ID: begin
        read_word = BLOCK_ID;
      end
      ADDR_STATUS: begin
        read_word = {14'd0, cal_band, volt_code, 5'd0, code_received, outstanding, recal_active};
      end
      ADDR_CAL_STATUS: begin
        region    = 5'(1 << REGION_CAL);
        read_word = {24'd0, last_pass_cycles};
      end
      ADDR_THR_UP1, ADDR_THR_UP2, ADDR_THR_UP3, ADDR_THR_DOWN1, ADDR_THR_DOWN2, ADDR_THR_DOWN3,
      ADDR_THR_DWELL: begin
        writable = 1'b1;
        region   = 5'(1 << REGION_REDUCE);
        case (addr_q[2:0])
          3'd0:    read_word = {22'd0, thr_up1};
          3'd1:    read_word = {22'd0, thr_up2};
          3'd2:    read_word = {22'd0, thr_up3};
          3'd3:    read_word = {22'd0, thr_down1};
          3'd4:    read_word = {22'd0, thr_down2};
          3'd5:    read_word = {22'd0, thr_down3};
          default: read_word = {24'd0, thr_dwell};
        endcase
      end
      ADDR_DROOP_DEPTH: begin
        writable  = 1'b1;
        region    = 5'(1 << REGION_DROOP);
        read_word = {24'd0, droop_depth};
      end
      ADDR_HIST_BASE: begin
        writable  = 1'b1;
        region    = 5'(1 << REGION_HIST);
        read_word = {22'd0, hist_base};
      end
      ADDR_HIST_SHIFT: begin
        writable  = 1'b1;
        region    = 5'(1 << REGION_HIST);
        read_word = {29'd0, hist_shift};
      end
      ADDR_HIST_RUN: begin
        writable  = 1'b1;
        region    = 5'(1 << REGION_HIST);
        read_word = {24'd0, hist_run};
      end
      ADDR_HIST_CLEAR: begin
        writable = 1'b1;
        region   = 5'(1 << REGION_HIST);
      end
      ADDR_TRACE_CMD: begin
        writable = 1'b1;
        region   = 5'(1 << REGION_TRACE);
      end
      ADDR_TRACE_RATE: begin
        writable  = 1'b1;
        region    = 5'(1 << REGION_TRACE);
        read_word = {24'd0, trace_rate};
      end
      ADDR_TRACE_MASK: begin
        writable  = 1'b1;
        region    = 5'(1 << REGION_TRACE);
        read_word = {29'd0, trace_mask};
      end
      ADDR_TRACE_LEVEL: begin
        writable  = 1'b1;
        region    = 5'(1 << REGION_TRACE);
        read_word = {22'd0, trace_level};
      end
      ADDR_TRACE_POST: begin
        writable  = 1'b1;
        region    = 5'(1 << REGION_TRACE);
        read_word = {23'd0, trace_post};
      end
      ADDR_TRACE_STATUS: begin
        region    = 5'(1 << REGION_TRACE);
        read_word = trace_status;
      end
      ADDR_CAL_BAND: begin
        writable  = 1'b1;
        region    = 5'(1 << REGION_CAL);
        read_word = {30'd0, cal_band};
      end
      ADDR_CAL_GUARD: begin
        writable  = 1'b1;
        region    = 5'(1 << REGION_CAL);
        read_word = {24'd0, cal_guard};
      end
      ADDR_LOOP_CTRL: begin
        writable  = 1'b1;
        region    = 5'((1 << REGION_CAL) | (1 << REGION_REDUCE));
        read_word = {19'd0, loop_period, 7'd0, loop_enable};
      end
      ADDR_LOOP_TARGET: begin
        writable  = 1'b1;
        region    = 5'(1 << REGION_CAL);
        read_word = {22'd0, loop_target};
      end
      ADDR_LOOP_GAIN: begin
        writable  = 1'b1;
        region    = 5'(1 << REGION_CAL);
        read_word = {24'd0, loop_ki, loop_kp};
      end
      ADDR_LOOP_VBASE: begin
        writable  = 1'b1;
        region    = 5'(1 << REGION_CAL);
        read_word = {24'd0, loop_vbase};
      end
      ADDR_LOOP_VMIN: begin
        writable  = 1'b1;
        region    = 5'(1 << REGION_CAL);
        read_word = {24'd0, loop_vmin};
      end
      ADDR_LOOP_VMAX: begin
        writable  = 1'b1;
        region    = 5'(1 << REGION_CAL);
        read_word = {24'd0, loop_vmax};
      end
      ADDR_LOOP_STATUS: begin
        region    = 5'(1 << REGION_CAL);
        read_word = {integral, 4'd0, sequence_number, last_code};
      end
      default: begin
        known = 1'b0;
        if (addr_q[15:4] == PAGE_CAL_BANDS && addr_q[1:0] != 2'd3) begin
          known    = 1'b1;
          writable = 1'b1;
          region   = 5'(1 << REGION_CAL);
          case (addr_q[1:0])
            BAND_VLOW:  read_word = {24'd0, vlow_q[band_index]};
            BAND_VHIGH: read_word = {24'd0, vhigh_q[band_index]};
            default:    read_word = {16'd0, recip_q[band_index]};
          endcase
        end
        if (addr_q[15:8] == PAGE_CAL_SRAM) begin
          known       = 1'b1;
          writable    = 1'b1;
          is_cal_sram = 1'b1;
          region      = 5'(1 << REGION_CAL);
        end
        if (addr_q[15:9] == PAGE_HIST_BIN) begin
          known       = 1'b1;
          is_hist_bin = 1'b1;
          region      = 5'(1 << REGION_HIST);
        end
        if (addr_q[15:10] == PAGE_TRACE_RECORD) begin
          known           = 1'b1;
          is_trace_record = 1'b1;
          region          = 5'(1 << REGION_TRACE);
        end
        if (addr_q[15:7] == PAGE_THRESHOLD) begin
          known     = 1'b1;
          region    = 5'(1 << REGION_REDUCE);
          read_word = {24'd0, thr_rd_data};
        end
      end
    endcase
  end

  assign bad = !known || (write_q && !writable);

  // decode is registered at the wake edge to keep it off the access strobes
  always_ff @(posedge clk_free) begin
    if (state_q == WAKE) begin
      bad_q          <= bad;
      hist_bin_q     <= is_hist_bin;
      trace_record_q <= is_trace_record;
      cal_sram_q     <= is_cal_sram;
      hist_clear_q   <= write_q && addr_q == ADDR_HIST_CLEAR;
    end
  end

  assign is_unit = hist_bin_q || trace_record_q || cal_sram_q || hist_clear_q;

  // the region stays open from one edge before the access to one edge after
  // its unit has answered
  assign access_regions = (state_q == WAKE || state_q == ISSUE || state_q == WAIT) ? region : '0;

  // strobes at the access edge
  assign issue      = state_q == ISSUE && !bad_q;
  assign reg_write  = issue && write_q;
  assign band_write = reg_write && addr_q == ADDR_CAL_BAND;
  assign loop_clear = reg_write && addr_q == ADDR_LOOP_CTRL;

  assign clear_mask    = wdata_q[7:0];
  assign clear_running = |(clear_mask & hist_run);
  assign clear_refused = issue && hist_clear_q && clear_running;
  assign unit_start    = issue && is_unit && !clear_refused;

  always_comb begin
    hist_acc_valid = '0;
    if (issue && hist_bin_q) begin
      hist_acc_valid[addr_q[8:6]] = 1'b1;
    end
    if (issue && hist_clear_q && !clear_running) begin
      hist_acc_valid = clear_mask;
    end
  end

  assign hist_acc_clear  = !hist_bin_q;
  assign hist_acc_addr   = addr_q[5:0];
  assign trace_acc_valid = issue && trace_record_q;
  assign trace_acc_addr  = addr_q[9:0];
  assign trace_cmd_valid = reg_write && addr_q == ADDR_TRACE_CMD;
  assign trace_cmd       = wdata_q[2:0];
  assign cal_acc_valid   = issue && cal_sram_q;
  assign cal_acc_write   = write_q;
  assign cal_acc_addr    = addr_q[7:0];
  assign cal_acc_wdata   = wdata_q;

  // unit answers
  always_comb begin
    case (unit_q)
      UNIT_HIST: begin
        unit_finished = (pending_q & ~hist_acc_done) == 8'd0;
        unit_refused  = hist_refused_q || |(hist_acc_done & hist_acc_refused);
        unit_rdata    = hist_acc_rdata[32*addr_q[8:6] +: 32];
      end
      UNIT_TRACE: begin
        unit_finished = trace_acc_done;
        unit_refused  = trace_acc_refused;
        unit_rdata    = trace_acc_rdata;
      end
      default: begin
        unit_finished = cal_acc_done;
        unit_refused  = cal_acc_refused;
        unit_rdata    = cal_acc_rdata;
      end
    endcase
  end

  always_ff @(posedge clk_free) begin
    if (state_q == ISSUE) begin
      pending_q      <= hist_acc_valid;
      hist_refused_q <= 1'b0;
      if (trace_record_q) begin
        unit_q <= UNIT_TRACE;
      end else if (cal_sram_q) begin
        unit_q <= UNIT_CAL;
      end else begin
        unit_q <= UNIT_HIST;
      end
    end else begin
      pending_q      <= pending_q & ~hist_acc_done;
      hist_refused_q <= unit_refused;
    end
  end

  // access sequence
  sync_2ff u_response_ack_sync (
    .clk (clk_free),
    .d   (response_ack),
    .q   (response_ack_sync)
  );

  always_ff @(posedge clk_free) begin
    if (rst) begin
      state_q      <= IDLE;
      response_req <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (access_take) begin
            state_q <= WAKE;
          end
        end
        WAKE: begin
          state_q <= ISSUE;
        end
        ISSUE: begin
          if (unit_start) begin
            state_q <= WAIT;
          end else begin
            state_q <= RESPOND;
          end
        end
        WAIT: begin
          if (unit_finished) begin
            state_q <= RESPOND;
          end
        end
        RESPOND: begin
          if (ring_reset) begin
            state_q <= IDLE;
          end else if (!response_ack_sync) begin
            state_q      <= RESPONSE_WAIT;
            response_req <= 1'b1;
          end
        end
        default: begin
          if (ring_reset || response_ack_sync) begin
            state_q      <= IDLE;
            response_req <= 1'b0;
          end
        end
      endcase
    end
  end

  // held response, loaded before the request rises
  always_ff @(posedge clk_free) begin
    case (state_q)
      WAKE: begin
        response_rdata <= read_word;
      end
      ISSUE: begin
        if (bad_q) begin
          response_status <= STATUS_BAD;
        end else if (clear_refused) begin
          response_status <= STATUS_REFUSED;
        end else begin
          response_status <= STATUS_OK;
        end
      end
      WAIT: begin
        response_status <= unit_refused ? STATUS_REFUSED : STATUS_OK;
        response_rdata  <= unit_rdata;
      end
      default: ;
    endcase
  end

  // Each settings word has a clock gate of its own, so that it holds without a multiplexer. The word
  // stores the complement, since the flop gives only its inverted output.

  // reduction region settings
  config_word #(.WIDTH(10), .RESET(10'h200)) u_thr_up1 (
    .clk     (clk_reduce),
    .rst     (rst),
    .scan_en (scan_en),
    .write   (reg_write && addr_q == ADDR_THR_UP1),
    .wdata   (wdata_q[9:0]),
    .q       (thr_up1)
  );

  config_word #(.WIDTH(10), .RESET(10'h200)) u_thr_up2 (
    .clk     (clk_reduce),
    .rst     (rst),
    .scan_en (scan_en),
    .write   (reg_write && addr_q == ADDR_THR_UP2),
    .wdata   (wdata_q[9:0]),
    .q       (thr_up2)
  );

  config_word #(.WIDTH(10), .RESET(10'h200)) u_thr_up3 (
    .clk     (clk_reduce),
    .rst     (rst),
    .scan_en (scan_en),
    .write   (reg_write && addr_q == ADDR_THR_UP3),
    .wdata   (wdata_q[9:0]),
    .q       (thr_up3)
  );

  config_word #(.WIDTH(10), .RESET(10'h200)) u_thr_down1 (
    .clk     (clk_reduce),
    .rst     (rst),
    .scan_en (scan_en),
    .write   (reg_write && addr_q == ADDR_THR_DOWN1),
    .wdata   (wdata_q[9:0]),
    .q       (thr_down1)
  );

  config_word #(.WIDTH(10), .RESET(10'h200)) u_thr_down2 (
    .clk     (clk_reduce),
    .rst     (rst),
    .scan_en (scan_en),
    .write   (reg_write && addr_q == ADDR_THR_DOWN2),
    .wdata   (wdata_q[9:0]),
    .q       (thr_down2)
  );

  config_word #(.WIDTH(10), .RESET(10'h200)) u_thr_down3 (
    .clk     (clk_reduce),
    .rst     (rst),
    .scan_en (scan_en),
    .write   (reg_write && addr_q == ADDR_THR_DOWN3),
    .wdata   (wdata_q[9:0]),
    .q       (thr_down3)
  );

  config_word #(.WIDTH(8), .RESET(8'h10)) u_thr_dwell (
    .clk     (clk_reduce),
    .rst     (rst),
    .scan_en (scan_en),
    .write   (reg_write && addr_q == ADDR_THR_DWELL),
    .wdata   (wdata_q[7:0]),
    .q       (thr_dwell)
  );

  // droop region settings
  config_word #(.WIDTH(8), .RESET(8'h20)) u_droop_depth (
    .clk     (clk_droop),
    .rst     (rst),
    .scan_en (scan_en),
    .write   (reg_write && addr_q == ADDR_DROOP_DEPTH),
    .wdata   (wdata_q[7:0]),
    .q       (droop_depth)
  );

  // histogram region settings
  config_word #(.WIDTH(10), .RESET(10'h0)) u_hist_base (
    .clk     (clk_hist),
    .rst     (rst),
    .scan_en (scan_en),
    .write   (reg_write && addr_q == ADDR_HIST_BASE),
    .wdata   (wdata_q[9:0]),
    .q       (hist_base)
  );

  config_word #(.WIDTH(3), .RESET(3'h4)) u_hist_shift (
    .clk     (clk_hist),
    .rst     (rst),
    .scan_en (scan_en),
    .write   (reg_write && addr_q == ADDR_HIST_SHIFT),
    .wdata   (wdata_q[2:0]),
    .q       (hist_shift)
  );

  config_word #(.WIDTH(8), .RESET(8'h0)) u_hist_run (
    .clk     (clk_hist),
    .rst     (rst),
    .scan_en (scan_en),
    .write   (reg_write && addr_q == ADDR_HIST_RUN),
    .wdata   (wdata_q[7:0]),
    .q       (hist_run)
  );

  // trace region settings
  config_word #(.WIDTH(8), .RESET(8'h0)) u_trace_rate (
    .clk     (clk_trace),
    .rst     (rst),
    .scan_en (scan_en),
    .write   (reg_write && addr_q == ADDR_TRACE_RATE),
    .wdata   (wdata_q[7:0]),
    .q       (trace_rate)
  );

  config_word #(.WIDTH(3), .RESET(3'h0)) u_trace_mask (
    .clk     (clk_trace),
    .rst     (rst),
    .scan_en (scan_en),
    .write   (reg_write && addr_q == ADDR_TRACE_MASK),
    .wdata   (wdata_q[2:0]),
    .q       (trace_mask)
  );

  config_word #(.WIDTH(10), .RESET(10'h0)) u_trace_level (
    .clk     (clk_trace),
    .rst     (rst),
    .scan_en (scan_en),
    .write   (reg_write && addr_q == ADDR_TRACE_LEVEL),
    .wdata   (wdata_q[9:0]),
    .q       (trace_level)
  );

  config_word #(.WIDTH(9), .RESET(9'h100)) u_trace_post (
    .clk     (clk_trace),
    .rst     (rst),
    .scan_en (scan_en),
    .write   (reg_write && addr_q == ADDR_TRACE_POST),
    .wdata   (wdata_q[8:0]),
    .q       (trace_post)
  );

  // calibration and loop settings
  config_word #(.WIDTH(2), .RESET(2'h0)) u_cal_band (
    .clk     (clk_cal),
    .rst     (rst),
    .scan_en (scan_en),
    .write   (reg_write && addr_q == ADDR_CAL_BAND),
    .wdata   (wdata_q[1:0]),
    .q       (cal_band)
  );

  config_word #(.WIDTH(8), .RESET(8'h0)) u_cal_guard (
    .clk     (clk_cal),
    .rst     (rst),
    .scan_en (scan_en),
    .write   (reg_write && addr_q == ADDR_CAL_GUARD),
    .wdata   (wdata_q[7:0]),
    .q       (cal_guard)
  );

  config_word #(.WIDTH(6), .RESET(6'h0)) u_loop_ctrl (
    .clk     (clk_cal),
    .rst     (rst),
    .scan_en (scan_en),
    .write   (reg_write && addr_q == ADDR_LOOP_CTRL),
    .wdata   ({wdata_q[12:8], wdata_q[0]}),
    .q       ({loop_period, loop_enable})
  );

  config_word #(.WIDTH(10), .RESET(10'h0)) u_loop_target (
    .clk     (clk_cal),
    .rst     (rst),
    .scan_en (scan_en),
    .write   (reg_write && addr_q == ADDR_LOOP_TARGET),
    .wdata   (wdata_q[9:0]),
    .q       (loop_target)
  );

  config_word #(.WIDTH(8), .RESET(8'h0)) u_loop_gain (
    .clk     (clk_cal),
    .rst     (rst),
    .scan_en (scan_en),
    .write   (reg_write && addr_q == ADDR_LOOP_GAIN),
    .wdata   (wdata_q[7:0]),
    .q       ({loop_ki, loop_kp})
  );

  config_word #(.WIDTH(8), .RESET(8'h0)) u_loop_vbase (
    .clk     (clk_cal),
    .rst     (rst),
    .scan_en (scan_en),
    .write   (reg_write && addr_q == ADDR_LOOP_VBASE),
    .wdata   (wdata_q[7:0]),
    .q       (loop_vbase)
  );

  config_word #(.WIDTH(8), .RESET(8'h0)) u_loop_vmin (
    .clk     (clk_cal),
    .rst     (rst),
    .scan_en (scan_en),
    .write   (reg_write && addr_q == ADDR_LOOP_VMIN),
    .wdata   (wdata_q[7:0]),
    .q       (loop_vmin)
  );

  config_word #(.WIDTH(8), .RESET(8'hff)) u_loop_vmax (
    .clk     (clk_cal),
    .rst     (rst),
    .scan_en (scan_en),
    .write   (reg_write && addr_q == ADDR_LOOP_VMAX),
    .wdata   (wdata_q[7:0]),
    .q       (loop_vmax)
  );

  for (genvar b = 0; b < 4; b++) begin : g_band_word
    logic band_hit;

    assign band_hit = reg_write && addr_q[15:4] == PAGE_CAL_BANDS && band_index == 2'(b);

    config_word #(.WIDTH(8), .RESET(8'h0)) u_vlow (
      .clk     (clk_cal),
      .rst     (rst),
      .scan_en (scan_en),
      .write   (band_hit && addr_q[1:0] == BAND_VLOW),
      .wdata   (wdata_q[7:0]),
      .q       (vlow_q[b])
    );

    config_word #(.WIDTH(8), .RESET(8'h0)) u_vhigh (
      .clk     (clk_cal),
      .rst     (rst),
      .scan_en (scan_en),
      .write   (band_hit && addr_q[1:0] == BAND_VHIGH),
      .wdata   (wdata_q[7:0]),
      .q       (vhigh_q[b])
    );

    config_word #(.WIDTH(16), .RESET(16'h0)) u_recip (
      .clk     (clk_cal),
      .rst     (rst),
      .scan_en (scan_en),
      .write   (band_hit && addr_q[1:0] == BAND_RECIP),
      .wdata   (wdata_q[15:0]),
      .q       (recip_q[b])
    );
  end

  for (genvar b = 0; b < 4; b++) begin : g_band
    assign cal_vlow[8*b +: 8]    = vlow_q[b];
    assign cal_vhigh[8*b +: 8]   = vhigh_q[b];
    assign cal_recip[16*b +: 16] = recip_q[b];
  end

endmodule
