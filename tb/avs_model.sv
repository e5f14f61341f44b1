`timescale 1ns/1ps
package avs_model_pkg;

  localparam int MONITORS = 64;
  localparam int CORES = 8;
  localparam int WINDOW = 9;
  localparam int HISTORY = 4096;
  localparam longint COUNT_LIMIT = (64'd1 << 46) - 1;

  // crossing bounds in mclk cycles, which the interface leaves free
  localparam int VOLT_LATENCY = 16;
  localparam int ACK_LATENCY = 16;
  localparam int REQUEST_LATENCY = 24;
  localparam int RESEND_LATENCY = 32;
  localparam int PASS_LIMIT = 80;

  // register map
  localparam int A_ID = 'h0000;
  localparam int A_STATUS = 'h0001;
  localparam int A_CAL_STATUS = 'h0002;
  localparam int A_THR_UP1 = 'h0010;
  localparam int A_THR_UP2 = 'h0011;
  localparam int A_THR_UP3 = 'h0012;
  localparam int A_THR_DOWN1 = 'h0013;
  localparam int A_THR_DWELL = 'h0016;
  localparam int A_DROOP_DEPTH = 'h0020;
  localparam int A_HIST_BASE = 'h0030;
  localparam int A_HIST_SHIFT = 'h0031;
  localparam int A_HIST_RUN = 'h0032;
  localparam int A_HIST_CLEAR = 'h0033;
  localparam int A_TRACE_CMD = 'h0040;
  localparam int A_TRACE_RATE = 'h0041;
  localparam int A_TRACE_MASK = 'h0042;
  localparam int A_TRACE_LEVEL = 'h0043;
  localparam int A_TRACE_POST = 'h0044;
  localparam int A_TRACE_STATUS = 'h0045;
  localparam int A_CAL_BAND = 'h0050;
  localparam int A_CAL_GUARD = 'h0051;
  localparam int A_CAL_VLOW = 'h0060;
  localparam int A_LOOP_CTRL = 'h0070;
  localparam int A_LOOP_TARGET = 'h0071;
  localparam int A_LOOP_GAIN = 'h0072;
  localparam int A_LOOP_VBASE = 'h0073;
  localparam int A_LOOP_VMIN = 'h0074;
  localparam int A_LOOP_VMAX = 'h0075;
  localparam int A_LOOP_STATUS = 'h0076;
  localparam int A_CAL_SRAM = 'h1000;
  localparam int A_HIST_BIN = 'h2000;
  localparam int A_TRACE_RECORD = 'h3000;
  localparam int A_THRESHOLD = 'h4000;

  localparam int ST_OK = 0;
  localparam int ST_REFUSED = 1;
  localparam int ST_NOT_READY = 2;
  localparam int ST_BAD_ADDRESS = 3;

  typedef enum int {
    EV_READ,
    EV_WRITE,
    EV_VOLT,
    EV_ACK,
    EV_REQUEST,
    EV_PMC_RESET,
    EV_MCLK_FALL,
    EV_MCLK_RISE
  } event_kind_t;

  typedef struct {
    event_kind_t kind;
    longint t_lo;
    longint t_hi;
    int addr;
    longint data;
    int status;
    bit started;
  } event_t;

  typedef struct {
    logic [767:0] code;
    logic [63:0] valid;
    logic [63:0] phase;
  } sample_t;

  function automatic int signed10(int value);
    int field;
    field = value & 'h3ff;
    return (field >= 512) ? field - 1024 : field;
  endfunction

  function automatic int position(logic [11:0] code);
    logic [13:0] line;
    int votes;
    line = {1'b0, code, 1'b1};
    for (int i = 0; i < 12; i++) begin
      votes = int'(line[i]) + int'(line[i + 1]) + int'(line[i + 2]);
      if (votes < 2) begin
        return i;
      end
    end
    return 12;
  endfunction

  function automatic int fraction(int volt, int vlow, int vhigh, int recip);
    int value;
    if (volt <= vlow) begin
      return 0;
    end
    if (volt >= vhigh) begin
      return 256;
    end
    value = ((volt - vlow) * recip) >> 4;
    return (value > 256) ? 256 : value;
  endfunction

  function automatic int interpolate(int low, int high, int frac, int guard);
    int delta;
    int value;
    delta = (high - low) * frac;
    value = low + (delta >>> 8) + guard;
    if (value < 0) begin
      value = 0;
    end
    if (value > 255) begin
      value = 255;
    end
    return value;
  endfunction

  function automatic int sat16(int value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return value;
  endfunction

  class loop_candidate;
    longint ctrl_at;
    int ctrl_value;
    int ctrl;
    longint origin;
    int integral;
    int seq_number;
    int last_code;
    bit outstanding;
    longint clear_at;
    bit seen;
    int worst;
    bit droop;
    bit throttled;
    bit sent;
    longint sent_at;
    int sent_word;
    bit sent_optional;

    function new();
      ctrl_at = -1;
      ctrl_value = 0;
      ctrl = 0;
      origin = 0;
      integral = 0;
      seq_number = 0;
      last_code = 0;
      outstanding = 0;
      clear_at = -1;
      seen = 0;
      worst = 511;
      droop = 0;
      throttled = 0;
      sent = 0;
      sent_at = 0;
      sent_word = 0;
      sent_optional = 0;
    endfunction

    function loop_candidate clone();
      loop_candidate copy;
      copy = new();
      copy.ctrl_at = ctrl_at;
      copy.ctrl_value = ctrl_value;
      copy.ctrl = ctrl;
      copy.origin = origin;
      copy.integral = integral;
      copy.seq_number = seq_number;
      copy.last_code = last_code;
      copy.outstanding = outstanding;
      copy.clear_at = clear_at;
      copy.seen = seen;
      copy.worst = worst;
      copy.droop = droop;
      copy.throttled = throttled;
      copy.sent = sent;
      copy.sent_at = sent_at;
      copy.sent_word = sent_word;
      copy.sent_optional = sent_optional;
      return copy;
    endfunction

    function int period();
      int exponent;
      exponent = (ctrl >> 8) & 'h1f;
      if (exponent < 4) begin
        exponent = 4;
      end
      if (exponent > 20) begin
        exponent = 20;
      end
      return 1 << exponent;
    endfunction

    function bit tick_between(longint first, longint last);
      longint p;
      if (!ctrl[0]) begin
        return 0;
      end
      p = period();
      for (longint e = first; e <= last; e++) begin
        if (e > origin && ((e - origin) % p) == 0) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // states with the same future share a key
    function string key();
      longint phase;
      phase = ctrl[0] ? origin % period() : 0;
      return $sformatf("%0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", ctrl_at, ctrl_value, ctrl,
                       phase, integral, seq_number, last_code, outstanding, clear_at, seen, worst, droop, throttled,
                       sent, sent_at, sent_word, sent_optional);
    endfunction

    function string describe();
      return $sformatf("origin %0d ctrl 0x%0h seq %0d integral %0d outstanding %0d sent %0d word 0x%04h",
                       origin, ctrl, seq_number, integral, outstanding, sent, sent_word);
    endfunction
  endclass

  class avs_model;
    // run bookkeeping
    int errors;
    int notes;
    longint processed;
    string test_name;

    // history written by the bench
    sample_t samples[HISTORY];
    logic [15:0] observed[HISTORY];
    longint newest_sample;
    longint newest_observed;

    // events
    event_t events[$];

    // configuration
    int up[4];
    int down[4];
    int dwell;
    int depth;
    int hist_base;
    int hist_shift;
    int hist_run;
    int trace_rate;
    int trace_mask;
    int trace_level;
    int trace_post;
    int cal_band;
    int cal_guard;
    int cal_vlow[4];
    int cal_vhigh[4];
    int cal_recip[4];
    int loop_ctrl;
    int loop_target;
    int loop_gain;
    int loop_vbase;
    int loop_vmin;
    int loop_vmax;

    // calibration
    bit [31:0] sram[256];
    bit sram_known[256];
    int volt;
    bit volt_received;
    int next_volt;
    int next_band;
    bit pmc_kept;
    int pmc_kept_code;
    int thr_new[128];
    int thr_set[128][$];
    longint def_from;
    longint def_until;
    longint poss_from;
    longint poss_until;
    bit collapse_pending;

    // throttle
    int level_states[CORES][$];
    int levels[CORES];

    // droop
    int window[MONITORS][WINDOW];
    int fill[MONITORS];
    int head[MONITORS];
    int sum[MONITORS];
    int taint[MONITORS];

    // histogram
    longint counts[CORES][32];
    bit counts_known[CORES];

    // trace
    int trace_state;
    int trace_pointer;
    bit trace_wrapped;
    int trace_count;
    int trace_rate_count;
    int trace_post_count;
    int trace_cause;
    int trace_stop_cause;
    logic [63:0] records[512];
    bit record_written[512];
    int count_offset;

    // voltage loop
    loop_candidate candidates[$];
    bit loop_lost;

    longint pmc_reset_lo;
    longint pmc_reset_hi;

    // reset
    longint reset_fall;
    longint reset_rise;
    bit in_reset;
    bit release_known;

    // figures
    int max_latency;
    longint workload_from;
    longint workload_to;
    longint workload_codes;
    longint matched_codes;
    int max_pass;

    // what was compared
    longint level_checks;
    longint level_changes;
    int reads_checked;
    int records_checked;
    int bins_checked;
    int thresholds_checked;
    int requests_matched;

    // stimulus guard
    longint last_valid_edge;

    function new(string name);
      test_name = name;
      errors = 0;
      notes = 0;
      processed = 4;
      newest_sample = 0;
      newest_observed = 0;
      max_latency = 0;
      workload_from = -1;
      workload_to = -1;
      workload_codes = 0;
      matched_codes = 0;
      max_pass = 0;
      level_checks = 0;
      level_changes = 0;
      reads_checked = 0;
      records_checked = 0;
      bins_checked = 0;
      thresholds_checked = 0;
      requests_matched = 0;
      last_valid_edge = -1000;
      count_offset = -1;
      loop_lost = 0;
      in_reset = 0;
      release_known = 0;
      reset_fall = -1;
      reset_rise = -1;
      pmc_reset_lo = -1;
      pmc_reset_hi = -2;
      for (int w = 0; w < 256; w++) begin
        sram[w] = 0;
        sram_known[w] = 0;
      end
      for (int c = 0; c < CORES; c++) begin
        counts_known[c] = 0;
        for (int b = 0; b < 32; b++) begin
          counts[c][b] = 0;
        end
      end
      for (int n = 0; n < 512; n++) begin
        records[n] = 0;
        record_written[n] = 0;
      end
      pmc_kept = 0;
      pmc_kept_code = 0;
      reset_domain();
    endfunction

    function void error(string text);
      errors++;
      if (errors <= 30) begin
        $display("ERROR [%s] %s", test_name, text);
      end
    endfunction

    // mclk domain reset state
    function void reset_domain();
      loop_candidate fresh;
      for (int i = 1; i < 4; i++) begin
        up[i] = signed10('h200);
        down[i] = signed10('h200);
      end
      up[0] = 0;
      down[0] = 0;
      dwell = 16;
      depth = 'h20;
      hist_base = 0;
      hist_shift = 4;
      hist_run = 0;
      trace_rate = 0;
      trace_mask = 0;
      trace_level = 0;
      trace_post = 256;
      cal_band = 0;
      cal_guard = 0;
      for (int b = 0; b < 4; b++) begin
        cal_vlow[b] = 0;
        cal_vhigh[b] = 0;
        cal_recip[b] = 0;
      end
      loop_ctrl = 0;
      loop_target = 0;
      loop_gain = 0;
      loop_vbase = 0;
      loop_vmin = 0;
      loop_vmax = 'hff;
      volt = 0;
      volt_received = 0;
      next_volt = 0;
      next_band = 0;
      for (int i = 0; i < 128; i++) begin
        thr_new[i] = 0;
        thr_set[i].delete();
        thr_set[i].push_back(0);
      end
      def_from = -1;
      def_until = -2;
      poss_from = -1;
      poss_until = -2;
      collapse_pending = 0;
      for (int c = 0; c < CORES; c++) begin
        level_states[c].delete();
        level_states[c].push_back(0);
        levels[c] = 0;
      end
      for (int m = 0; m < MONITORS; m++) begin
        fill[m] = 0;
        head[m] = 0;
        sum[m] = 0;
        taint[m] = 0;
      end
      for (int c = 0; c < CORES; c++) begin
        counts_known[c] = 0;
      end
      trace_state = 0;
      trace_pointer = 0;
      trace_wrapped = 0;
      trace_count = 0;
      trace_rate_count = 0;
      trace_post_count = 0;
      trace_cause = 0;
      trace_stop_cause = 0;
      candidates.delete();
      fresh = new();
      candidates.push_back(fresh);
    endfunction

    // bench inputs
    function void push_sample(longint edge_index, sample_t value);
      samples[edge_index % HISTORY] = value;
      newest_sample = edge_index;
    endfunction

    function void push_observed(longint edge_index, logic [15:0] value);
      observed[edge_index % HISTORY] = value;
      newest_observed = edge_index;
    endfunction

    function void post(event_t value);
      if (value.t_lo <= processed + 6) begin
        error($sformatf("bench: event of kind %0d at %0d posted after the model passed it (%0d)",
                        value.kind, value.t_lo, processed));
      end
      value.started = 0;
      events.push_back(value);
    endfunction

    // register helpers
    function int register_mask(int addr);
      if (addr >= 'h10 && addr <= 'h15) return 'h3ff;
      if (addr == A_THR_DWELL || addr == A_DROOP_DEPTH) return 'hff;
      if (addr == A_HIST_BASE) return 'h3ff;
      if (addr == A_HIST_SHIFT) return 'h7;
      if (addr == A_HIST_RUN) return 'hff;
      if (addr == A_TRACE_RATE) return 'hff;
      if (addr == A_TRACE_MASK) return 'h7;
      if (addr == A_TRACE_LEVEL) return 'h3ff;
      if (addr == A_TRACE_POST) return 'h1ff;
      if (addr == A_CAL_BAND) return 'h3;
      if (addr == A_CAL_GUARD) return 'hff;
      if (addr >= 'h60 && addr <= 'h6f && (addr & 3) != 3) return ((addr & 3) == 2) ? 'hffff : 'hff;
      if (addr == A_LOOP_CTRL) return 'h1f01;
      if (addr == A_LOOP_TARGET) return 'h3ff;
      if (addr >= A_LOOP_GAIN && addr <= A_LOOP_VMAX) return 'hff;
      return -1;
    endfunction

    function bit is_read_only(int addr);
      if (addr == A_ID || addr == A_STATUS || addr == A_CAL_STATUS) return 1;
      if (addr == A_TRACE_STATUS || addr == A_LOOP_STATUS) return 1;
      if (addr >= A_HIST_BIN && addr < A_HIST_BIN + 512) return 1;
      if (addr >= A_TRACE_RECORD && addr < A_TRACE_RECORD + 1024) return 1;
      if (addr >= A_THRESHOLD && addr < A_THRESHOLD + 128) return 1;
      return 0;
    endfunction

    function int register_value(int addr);
      int field;
      if (addr >= 'h10 && addr <= 'h12) return up[addr - 'h0f] & 'h3ff;
      if (addr >= 'h13 && addr <= 'h15) return down[addr - 'h12] & 'h3ff;
      if (addr == A_THR_DWELL) return dwell;
      if (addr == A_DROOP_DEPTH) return depth;
      if (addr == A_HIST_BASE) return hist_base & 'h3ff;
      if (addr == A_HIST_SHIFT) return hist_shift;
      if (addr == A_HIST_RUN) return hist_run;
      if (addr == A_TRACE_RATE) return trace_rate;
      if (addr == A_TRACE_MASK) return trace_mask;
      if (addr == A_TRACE_LEVEL) return trace_level & 'h3ff;
      if (addr == A_TRACE_POST) return trace_post;
      if (addr == A_CAL_BAND) return cal_band;
      if (addr == A_CAL_GUARD) return cal_guard;
      if (addr >= 'h60 && addr <= 'h6f) begin
        field = addr & 3;
        if (field == 0) return cal_vlow[(addr - 'h60) >> 2];
        if (field == 1) return cal_vhigh[(addr - 'h60) >> 2];
        return cal_recip[(addr - 'h60) >> 2];
      end
      if (addr == A_LOOP_CTRL) return loop_ctrl;
      if (addr == A_LOOP_TARGET) return loop_target & 'h3ff;
      if (addr == A_LOOP_GAIN) return loop_gain;
      if (addr == A_LOOP_VBASE) return loop_vbase;
      if (addr == A_LOOP_VMIN) return loop_vmin;
      if (addr == A_LOOP_VMAX) return loop_vmax;
      return 0;
    endfunction

    function bit datapath_register(int addr);
      if (addr >= 'h10 && addr <= 'h16) return 1;
      if (addr == A_DROOP_DEPTH) return 1;
      if (addr >= A_HIST_BASE && addr <= A_HIST_CLEAR) return 1;
      if (addr >= A_TRACE_CMD && addr <= A_TRACE_POST) return 1;
      return 0;
    endfunction

    function void set_register(int addr, int data);
      int value;
      value = data & register_mask(addr);
      if (addr >= 'h10 && addr <= 'h12) up[addr - 'h0f] = signed10(value);
      if (addr >= 'h13 && addr <= 'h15) down[addr - 'h12] = signed10(value);
      if (addr == A_THR_DWELL) dwell = value;
      if (addr == A_DROOP_DEPTH) depth = value;
      if (addr == A_HIST_BASE) hist_base = signed10(value);
      if (addr == A_HIST_SHIFT) hist_shift = value;
      if (addr == A_HIST_RUN) hist_run = value;
      if (addr == A_TRACE_RATE) trace_rate = value;
      if (addr == A_TRACE_MASK) trace_mask = value;
      if (addr == A_TRACE_LEVEL) trace_level = signed10(value);
      if (addr == A_TRACE_POST) trace_post = value;
      if (addr == A_CAL_BAND) cal_band = value;
      if (addr == A_CAL_GUARD) cal_guard = value;
      if (addr >= 'h60 && addr <= 'h6f) begin
        if ((addr & 3) == 0) cal_vlow[(addr - 'h60) >> 2] = value;
        if ((addr & 3) == 1) cal_vhigh[(addr - 'h60) >> 2] = value;
        if ((addr & 3) == 2) cal_recip[(addr - 'h60) >> 2] = value;
      end
      if (addr == A_LOOP_CTRL) loop_ctrl = value;
      if (addr == A_LOOP_TARGET) loop_target = signed10(value);
      if (addr == A_LOOP_GAIN) loop_gain = value;
      if (addr == A_LOOP_VBASE) loop_vbase = value;
      if (addr == A_LOOP_VMIN) loop_vmin = value;
      if (addr == A_LOOP_VMAX) loop_vmax = value;
    endfunction

    // recalibration
    function int recal_at(longint edge_index);
      if (edge_index >= def_from && edge_index <= def_until) return 1;
      if (edge_index >= poss_from && edge_index <= poss_until) return 2;
      return 0;
    endfunction

    function void operating_point_change(longint t_lo, longint t_hi);
      int frac;
      int word;
      int value;
      int known;
      frac = fraction(next_volt, cal_vlow[next_band], cal_vhigh[next_band], cal_recip[next_band]);
      for (int m = 0; m < MONITORS; m++) begin
        word = 64 * next_band + m;
        for (int e = 0; e < 2; e++) begin
          if (sram_known[word]) begin
            value = interpolate(int'(sram[word][8 * e +: 8]), int'(sram[word][16 + 8 * e +: 8]), frac, cal_guard);
          end else begin
            value = -1;
          end
          thr_new[2 * m + e] = value;
          known = 0;
          for (int i = 0; i < thr_set[2 * m + e].size(); i++) begin
            if (thr_set[2 * m + e][i] == value) known = 1;
          end
          if (!known) thr_set[2 * m + e].push_back(value);
        end
      end
      if (t_lo <= def_until && def_from >= 0) begin
        if (t_lo + 62 > def_until) def_until = t_lo + 62;
      end else begin
        def_from = t_hi + 2;
        def_until = t_lo + 62;
      end
      if (poss_until < t_lo - 1) poss_from = t_lo;
      poss_until = t_hi + PASS_LIMIT + 2;
      collapse_pending = 1;
    endfunction

    // throttle next state
    function int throttle_next(int state, int slack, int recal);
      int level;
      int count;
      int target;
      int limit;
      level = state >> 8;
      count = state & 'hff;
      if (slack < up[3]) target = 3;
      else if (slack < up[2]) target = 2;
      else if (slack < up[1]) target = 1;
      else target = 0;
      limit = (dwell == 0) ? 1 : dwell;
      if (target > level) begin
        level = target;
        count = 0;
      end else if (level > 0 && slack >= down[level] && recal == 0) begin
        if (count + 1 >= limit) begin
          level = level - 1;
          count = 0;
        end else begin
          count = count + 1;
        end
      end else begin
        count = 0;
      end
      return (level << 8) | count;
    endfunction

    // trace
    function void trace_command(int command);
      if (command[0]) begin
        trace_state = 1;
        trace_pointer = 0;
        trace_wrapped = 0;
        trace_count = 0;
        trace_rate_count = 0;
        trace_cause = 0;
        trace_stop_cause = 0;
      end
      if (command[2] && trace_state == 1) begin
        trace_state = 2;
        trace_cause = 8;
        trace_post_count = trace_post;
        if (trace_post == 0) begin
          trace_state = 3;
          trace_stop_cause = 1;
        end
      end
      if (command[1]) begin
        trace_state = 3;
        trace_stop_cause = trace_stop_cause | 2;
      end
    endfunction

    function int trace_status();
      return trace_state | (trace_cause << 4) | (trace_stop_cause << 8) | (trace_pointer << 16) |
             (int'(trace_wrapped) << 25);
    endfunction

    function void trace_sample(int slack, int index, int droop_flags, bit changed, bit known);
      bit triggered;
      int cause;
      logic [63:0] record;
      if (trace_state != 1 && trace_state != 2) return;
      if (!known) begin
        error("bench: the trace took a sample that the model cannot resolve (stimulus fault)");
      end
      triggered = 0;
      if (trace_state == 1) begin
        cause = 0;
        if (trace_mask[0] && droop_flags != 0) cause |= 1;
        if (trace_mask[1] && slack < trace_level) cause |= 2;
        if (trace_mask[2] && changed) cause |= 4;
        if (cause != 0) begin
          triggered = 1;
          trace_state = 2;
          trace_cause = cause;
          trace_post_count = trace_post;
        end
      end
      if (trace_rate_count == 0) begin
        record = 0;
        record[9:0] = slack[9:0];
        record[15:10] = index[5:0];
        for (int c = 0; c < CORES; c++) begin
          record[16 + 2 * c +: 2] = levels[c][1:0];
        end
        record[39:32] = droop_flags[7:0];
        record[40] = triggered;
        record[63:41] = trace_count[22:0];
        records[trace_pointer] = record;
        record_written[trace_pointer] = 1;
        trace_pointer = (trace_pointer + 1) % 512;
        if (trace_pointer == 0) trace_wrapped = 1;
        if (trace_state == 2 && !triggered) begin
          trace_post_count--;
        end
      end
      if (trace_state == 2 && trace_post_count <= 0) begin
        trace_state = 3;
        trace_stop_cause = trace_stop_cause | 1;
      end
      trace_rate_count = (trace_rate_count >= trace_rate) ? 0 : trace_rate_count + 1;
      trace_count = (trace_count + 1) & 'h7fffff;
    endfunction

    // voltage loop
    function void loop_step(longint edge_index, bit sample_valid, int slack, bit droop_any, bit throttled_any);
      loop_candidate keep[$];
      int error_term;
      int gain_i;
      int gain_p;
      int code;
      int word;
      int period;
      foreach (candidates[i]) begin
        loop_candidate cand;
        cand = candidates[i];
        if (cand.ctrl_at == edge_index) begin
          cand.ctrl = cand.ctrl_value;
          cand.origin = edge_index;
          cand.integral = 0;
          cand.seen = 0;
          cand.worst = 511;
          cand.droop = 0;
          cand.throttled = 0;
          cand.ctrl_at = -1;
        end
        if (cand.clear_at == edge_index) begin
          cand.outstanding = 0;
          cand.clear_at = -1;
        end
        period = cand.period();
        if (cand.ctrl[0] && edge_index > cand.origin && ((edge_index - cand.origin) % period) == 0) begin
          if (cand.seen && !cand.outstanding) begin
            error_term = loop_target - cand.worst;
            // int gains keep the sum signed, so that a negative sum shifts arithmetically
            gain_i = (loop_gain >> 4) & 15;
            gain_p = loop_gain & 15;
            cand.integral = sat16(cand.integral + gain_i * error_term);
            code = (16 * loop_vbase + gain_p * error_term + cand.integral) >>> 4;
            if (code < loop_vmin) code = loop_vmin;
            else if (code > loop_vmax) code = loop_vmax;
            word = (code & 'hff) | (cal_band << 8) | (int'(cand.droop) << 10) | (int'(cand.throttled) << 11) |
                   (cand.seq_number << 12);
            if (cand.sent) begin
              error($sformatf("loop: candidate sends a second request before the first was seen (%s)", cand.describe()));
            end
            cand.sent = 1;
            cand.sent_at = edge_index;
            cand.sent_word = word;
            cand.sent_optional = 0;
            cand.outstanding = 1;
            if (edge_index >= pmc_reset_lo && edge_index <= pmc_reset_hi) begin
              cand.sent_optional = 1;
              cand.clear_at = pmc_reset_hi;
            end
            cand.seq_number = (cand.seq_number + 1) & 'hf;
            cand.last_code = code & 'hff;
          end
          cand.seen = 0;
          cand.worst = 511;
          cand.droop = 0;
          cand.throttled = 0;
        end
        if (sample_valid) begin
          cand.seen = 1;
          if (slack < cand.worst) cand.worst = slack;
          if (droop_any) cand.droop = 1;
          if (throttled_any) cand.throttled = 1;
        end
        if (cand.sent && !cand.sent_optional && edge_index - cand.sent_at > REQUEST_LATENCY) begin
          continue;
        end
        keep.push_back(cand);
      end
      candidates = keep;
      if (edge_index % 128 == 0 && candidates.size() > 1) loop_merge();
      loop_check_alive($sformatf("no request was seen within %0d cycles of a tick", REQUEST_LATENCY), edge_index);
    endfunction

    function void loop_check_alive(string text, longint edge_index);
      if (candidates.size() == 0 && !loop_lost) begin
        loop_lost = 1;
        error($sformatf("loop: at edge %0d no model state fits the requests seen: %s", edge_index, text));
      end
    endfunction

    function void loop_request(event_t value);
      loop_candidate keep[$];
      string closest;
      closest = "";
      foreach (candidates[i]) begin
        if (candidates[i].sent && value.t_lo >= candidates[i].sent_at && candidates[i].sent_word == value.data &&
            (value.t_lo - candidates[i].sent_at <= REQUEST_LATENCY ||
             (candidates[i].sent_optional && value.t_lo <= pmc_reset_hi + REQUEST_LATENCY))) begin
          candidates[i].sent = 0;
          keep.push_back(candidates[i]);
        end else if (closest == "" && candidates[i].sent) begin
          closest = $sformatf("model word 0x%04h sent at %0d", candidates[i].sent_word, candidates[i].sent_at);
        end
      end
      if (keep.size() == 0 && !loop_lost) begin
        if (closest == "" && candidates.size() > 0) closest = candidates[0].describe();
        loop_lost = 1;
        error($sformatf("loop: request word 0x%04h at edge %0d fits no model state (%s)", value.data, value.t_lo, closest));
      end
      if (keep.size() > 0) requests_matched++;
      candidates = keep;
    endfunction

    function void loop_release(longint t_lo, longint t_hi, bit drop_sent);
      loop_candidate extra[$];
      foreach (candidates[i]) begin
        if (drop_sent && candidates[i].sent) candidates[i].sent_optional = 1;
        if (candidates[i].outstanding || drop_sent) begin
          if (candidates[i].tick_between(t_lo, t_hi)) begin
            loop_candidate late;
            late = candidates[i].clone();
            late.clear_at = t_hi;
            extra.push_back(late);
            candidates[i].clear_at = t_lo;
          end else begin
            candidates[i].clear_at = t_hi;
          end
        end
      end
      foreach (extra[i]) candidates.push_back(extra[i]);
    endfunction

    function void loop_merge();
      loop_candidate keep[$];
      bit known[string];
      foreach (candidates[i]) begin
        string name;
        name = candidates[i].key();
        if (!known.exists(name)) begin
          known[name] = 1;
          keep.push_back(candidates[i]);
        end
      end
      candidates = keep;
    endfunction

    // the write lands at one edge of its window, so every edge is a candidate unless all give the same future
    function void loop_write_ctrl(longint t_lo, longint t_hi, int value);
      loop_candidate forks[$];
      foreach (candidates[i]) begin
        if (!value[0] && !candidates[i].tick_between(t_lo, t_hi + 1)) begin
          loop_candidate cand;
          cand = candidates[i].clone();
          cand.ctrl_at = t_hi;
          cand.ctrl_value = value;
          forks.push_back(cand);
        end else begin
          for (longint w = t_lo; w <= t_hi; w++) begin
            loop_candidate cand;
            cand = candidates[i].clone();
            cand.ctrl_at = w;
            cand.ctrl_value = value;
            forks.push_back(cand);
          end
        end
      end
      candidates = forks;
      loop_merge();
      if (candidates.size() > 5000) begin
        error("bench: too many loop states; write LOOP_CTRL less often");
      end
    endfunction

    // ring accesses
    function void check_read(event_t value);
      int expected;
      bit data_known;
      bit match;
      int addr;
      int word;
      addr = value.addr;
      data_known = 1;
      expected = 0;
      if (value.status == ST_NOT_READY) begin
        check_not_ready(value);
        return;
      end
      if (across_reset(value)) begin
        return;
      end
      if (addr == A_ID) begin
        expected = 'h41565331;
      end else if (addr == A_STATUS) begin
        int mask;
        expected = (int'(volt_received) << 2) | (volt << 8) | (cal_band << 16);
        mask = 'h3ff04;
        if (recal_at(value.t_lo) == 1 && recal_at(value.t_hi) == 1) begin
          expected |= 1;
          mask |= 1;
        end else if (recal_at(value.t_lo) == 0 && recal_at(value.t_hi) == 0) begin
          mask |= 1;
        end
        if (value.status != ST_OK || (value.data & mask) != (expected & mask)) begin
          error($sformatf("read STATUS: status %0d data 0x%08h, model 0x%08h under mask 0x%05h",
                          value.status, value.data, expected, mask));
        end
        return;
      end else if (addr == A_CAL_STATUS) begin
        if (value.status != ST_OK || value.data > 255) begin
          error($sformatf("read CAL_STATUS: status %0d data 0x%0h", value.status, value.data));
        end
        if (value.data > PASS_LIMIT) begin
          error($sformatf("CAL_STATUS gives a pass of %0d cycles, above %0d", value.data, PASS_LIMIT));
        end
        if (value.data > max_pass) max_pass = value.data;
        return;
      end else if (addr == A_TRACE_STATUS) begin
        expected = trace_status();
      end else if (addr == A_LOOP_STATUS) begin
        loop_candidate keep[$];
        if (loop_lost) return;
        foreach (candidates[i]) begin
          expected = candidates[i].last_code | (candidates[i].seq_number << 8) | ((candidates[i].integral & 'hffff) << 16);
          if (32'(expected) == value.data[31:0]) keep.push_back(candidates[i]);
        end
        if (value.status != ST_OK || keep.size() == 0) begin
          error($sformatf("read LOOP_STATUS: status %0d data 0x%08h fits no model state (first 0x%08h)",
                          value.status, value.data,
                          candidates.size() > 0 ? candidates[0].last_code | (candidates[0].seq_number << 8) |
                                                  ((candidates[0].integral & 'hffff) << 16) : 0));
        end else begin
          candidates = keep;
        end
        return;
      end else if (register_mask(addr) >= 0) begin
        expected = register_value(addr);
      end else if (addr >= A_CAL_SRAM && addr < A_CAL_SRAM + 256) begin
        int recal;
        recal = recal_at(value.t_lo) | recal_at(value.t_hi);
        if (recal_at(value.t_lo) == 1 && recal_at(value.t_hi) == 1) begin
          expect_status(value, ST_REFUSED, "CAL_SRAM read during a pass");
          return;
        end
        if (value.status == ST_REFUSED && recal != 0) return;
        expected = sram[addr - A_CAL_SRAM];
        data_known = sram_known[addr - A_CAL_SRAM];
      end else if (addr >= A_HIST_BIN && addr < A_HIST_BIN + 512) begin
        int bank;
        int bin;
        bank = (addr - A_HIST_BIN) >> 6;
        bin = ((addr - A_HIST_BIN) >> 1) & 31;
        if (hist_run[bank]) begin
          expect_status(value, ST_REFUSED, $sformatf("read of running histogram bank %0d", bank));
          return;
        end
        expected = addr[0] ? int'(counts[bank][bin] >> 32) : int'(counts[bank][bin] & 'hffffffff);
        data_known = counts_known[bank];
      end else if (addr >= A_TRACE_RECORD && addr < A_TRACE_RECORD + 1024) begin
        int index;
        index = (addr - A_TRACE_RECORD) >> 1;
        if (trace_state == 1 || trace_state == 2) begin
          expect_status(value, ST_REFUSED, "trace record read while armed or triggered");
          return;
        end
        data_known = record_written[index];
        if (addr[0]) begin
          logic [63:0] record;
          record = records[index];
          expected = int'(record[63:32]);
        end else begin
          expected = int'(records[index][31:0]);
        end
      end else if (addr == A_HIST_CLEAR || addr == A_TRACE_CMD) begin
        expected = 0;
      end else if (addr >= A_THRESHOLD && addr < A_THRESHOLD + 128) begin
        match = 0;
        for (int i = 0; i < thr_set[addr - A_THRESHOLD].size(); i++) begin
          if (thr_set[addr - A_THRESHOLD][i] == value.data) match = 1;
          if (thr_set[addr - A_THRESHOLD][i] < 0) match = 1;
        end
        thresholds_checked++;
        if (value.status != ST_OK || !match) begin
          error($sformatf("read THRESHOLD monitor %0d phase %0d: status %0d data 0x%0h, model %p",
                          (addr - A_THRESHOLD) >> 1, addr & 1, value.status, value.data, thr_set[addr - A_THRESHOLD]));
        end
        return;
      end else begin
        expect_status(value, ST_BAD_ADDRESS, $sformatf("read of address 0x%04h", addr));
        return;
      end
      reads_checked++;
      if (addr >= A_HIST_BIN && addr < A_HIST_BIN + 512 && expected != 0 && data_known) bins_checked++;
      if (addr >= A_TRACE_RECORD && addr < A_TRACE_RECORD + 1024 && data_known) records_checked++;
      if (value.status != ST_OK) begin
        error($sformatf("read 0x%04h: status %0d, model 0", addr, value.status));
      end else if (data_known && value.data[31:0] != 32'(expected)) begin
        error($sformatf("read 0x%04h: data 0x%08h, model 0x%08h", addr, value.data, expected));
      end
    endfunction

    function void expect_status(event_t value, int status, string what);
      reads_checked++;
      if (value.status != status) begin
        error($sformatf("%s: status %0d, model %0d", what, value.status, status));
      end
    endfunction

    function void check_not_ready(event_t value);
      if (reset_fall < 0 || value.t_hi < reset_fall ||
          (release_known && value.t_lo > reset_rise + 42 + 40)) begin
        error($sformatf("access to 0x%04h answered not ready (2) outside an mclk reset", value.addr));
      end
    endfunction

    // an access passed to mclk before an mclk reset may complete before the reset acts
    function bit across_reset(event_t value);
      return reset_fall > 0 && value.t_hi >= reset_fall && value.t_lo <= reset_fall + 44;
    endfunction

    function bit samples_near(longint t_lo);
      return last_valid_edge > t_lo - 8;
    endfunction

    function void apply_write(event_t value);
      int addr;
      int expected;
      addr = value.addr;
      if (value.status == ST_NOT_READY) begin
        check_not_ready(value);
        return;
      end
      if (across_reset(value)) begin
        return;
      end
      if (register_mask(addr) >= 0) begin
        expect_status(value, ST_OK, $sformatf("write of 0x%04h", addr));
        if (value.status != ST_OK) return;
        if (datapath_register(addr) && samples_near(value.t_lo)) begin
          error($sformatf("bench: register 0x%04h written while samples flow (stimulus fault)", addr));
        end
        if (addr >= A_LOOP_TARGET && addr <= A_LOOP_VMAX) begin
          foreach (candidates[i]) begin
            if (candidates[i].ctrl[0]) begin
              error("bench: loop setting written while the loop runs (stimulus fault)");
              break;
            end
          end
        end
        set_register(addr, int'(value.data));
        if (addr == A_CAL_BAND) begin
          next_band = value.data & 3;
        end
      end else if (addr == A_HIST_CLEAR) begin
        if ((value.data & 'hff & hist_run) != 0) begin
          expect_status(value, ST_REFUSED, "clear of a running histogram bank");
          return;
        end
        expect_status(value, ST_OK, "histogram clear");
        if (value.status != ST_OK) return;
        for (int c = 0; c < CORES; c++) begin
          if (value.data[c]) begin
            for (int b = 0; b < 32; b++) counts[c][b] = 0;
            counts_known[c] = 1;
          end
        end
      end else if (addr == A_TRACE_CMD) begin
        expect_status(value, ST_OK, "TRACE_CMD write");
        if ((value.data & 5) != 0 && samples_near(value.t_lo)) begin
          error("bench: trace armed or triggered while samples flow (stimulus fault)");
        end
        if (value.status == ST_OK) trace_command(int'(value.data) & 7);
      end else if (addr >= A_CAL_SRAM && addr < A_CAL_SRAM + 256) begin
        int recal;
        recal = recal_at(value.t_lo) | recal_at(value.t_hi);
        if (recal_at(value.t_lo) == 1 && recal_at(value.t_hi) == 1) begin
          expect_status(value, ST_REFUSED, "CAL_SRAM write during a pass");
          return;
        end
        if (recal == 0) expect_status(value, ST_OK, "CAL_SRAM write");
        if (value.status == ST_OK) begin
          sram[addr - A_CAL_SRAM] = value.data[31:0];
          sram_known[addr - A_CAL_SRAM] = 1;
        end else if (value.status != ST_REFUSED) begin
          error($sformatf("CAL_SRAM write: status %0d", value.status));
        end
      end else if (is_read_only(addr)) begin
        expect_status(value, ST_BAD_ADDRESS, $sformatf("write of read-only 0x%04h", addr));
      end else begin
        expect_status(value, ST_BAD_ADDRESS, $sformatf("write of address 0x%04h", addr));
      end
    endfunction

    // events due at this model edge
    function void run_events(longint now);
      event_t keep[$];
      foreach (events[i]) begin
        event_t value;
        value = events[i];
        if (!value.started && now + 4 >= value.t_lo) begin
          value.started = 1;
          if (value.kind == EV_VOLT) begin
            next_volt = value.data & 'hff;
            pmc_kept = 1;
            pmc_kept_code = next_volt;
            operating_point_change(value.t_lo, value.t_hi);
          end
          if (value.kind == EV_WRITE && value.addr == A_CAL_BAND && value.status == ST_OK) begin
            next_band = value.data & 3;
            operating_point_change(value.t_lo, value.t_hi);
          end
          if (value.kind == EV_WRITE && value.addr == A_LOOP_CTRL && value.status == ST_OK) begin
            loop_write_ctrl(value.t_lo, value.t_hi, int'(value.data) & 'h1f01);
          end
          if (value.kind == EV_ACK) begin
            loop_release(value.t_lo, value.t_hi, 0);
          end
          if (value.kind == EV_PMC_RESET) begin
            pmc_kept = 0;
            pmc_reset_lo = value.t_lo;
            pmc_reset_hi = value.t_hi;
            loop_release(value.t_lo, value.t_hi, 1);
          end
        end
        if (now >= value.t_hi) begin
          case (value.kind)
            EV_READ: check_read(value);
            EV_WRITE: apply_write(value);
            EV_VOLT: begin
              volt = value.data & 'hff;
              volt_received = 1;
            end
            EV_REQUEST: loop_request(value);
            EV_MCLK_FALL: begin
              reset_fall = value.t_lo;
              in_reset = 1;
              release_known = 0;
            end
            EV_MCLK_RISE: begin
              reset_rise = value.t_lo;
              release_known = 1;
            end
            default: ;
          endcase
        end else begin
          keep.push_back(value);
        end
      end
      events = keep;
    endfunction

    // inputs captured at edge k act on thr_level at edge k + 4
    function void step(longint k);
      sample_t sample;
      longint now;
      int pos[MONITORS];
      int slack_values[MONITORS][$];
      bit core_valid[CORES];
      bit core_exact[CORES];
      int core_slack[CORES];
      int core_index[CORES];
      int core_options[CORES][$];
      bit droop_core[CORES];
      bit droop_known;
      bit cluster_valid;
      int cluster_slack;
      int cluster_index;
      bit cluster_exact;
      int droop_flags;
      logic [15:0] seen;
      bit changed;
      bit throttled_any;
      int recal;
      int previous[CORES];
      bit core_bad[CORES];

      now = k + 4;
      processed = now;
      sample = samples[k % HISTORY];
      seen = observed[now % HISTORY];
      run_events(now);

      // mclk reset
      if (in_reset) begin
        if (reset_fall == 0 && k < 36) begin
          return;
        end
        if (k == reset_fall + 36) begin
          reset_domain();
        end
        if (k >= reset_fall + 36) begin
          if (release_known && k > reset_rise + 43) begin
            in_reset = 0;
            if (pmc_kept) begin
              event_t resend;
              resend.kind = EV_VOLT;
              resend.t_lo = reset_rise + 42;
              resend.t_hi = reset_rise + 42 + RESEND_LATENCY;
              resend.data = pmc_kept_code;
              resend.started = 0;
              events.push_back(resend);
              run_events(now);
            end
          end else begin
            if (k > reset_fall + 42) begin
              for (int c = 0; c < CORES; c++) begin
                if (seen[2 * c +: 2] !== 2'd0) begin
                  error($sformatf("thr_level core %0d is %0d at edge %0d while the mclk logic is in reset",
                                  c, seen[2 * c +: 2], now));
                end
              end
            end
            return;
          end
        end
      end

      // thresholds settle after the last pass
      if (collapse_pending && k + 2 > poss_until) begin
        for (int i = 0; i < 128; i++) begin
          thr_set[i].delete();
          thr_set[i].push_back(thr_new[i]);
        end
        collapse_pending = 0;
      end

      // positions and slack
      for (int m = 0; m < MONITORS; m++) begin
        if (sample.valid[m]) begin
          int e;
          last_valid_edge = now;
          pos[m] = position(sample.code[12 * m +: 12]);
          e = sample.phase[m];
          for (int i = 0; i < thr_set[2 * m + e].size(); i++) begin
            if (thr_set[2 * m + e][i] < 0) begin
              error($sformatf("bench: valid code on monitor %0d whose threshold is unknown (stimulus fault)", m));
              slack_values[m].push_back(16 * pos[m]);
            end else begin
              slack_values[m].push_back(16 * pos[m] - thr_set[2 * m + e][i]);
            end
          end
        end
      end

      // core minimum
      for (int c = 0; c < CORES; c++) begin
        core_valid[c] = 0;
        core_exact[c] = 1;
        core_slack[c] = 0;
        core_index[c] = 0;
        for (int i = 0; i < 8; i++) begin
          int m;
          m = 8 * c + i;
          if (sample.valid[m]) begin
            if (slack_values[m].size() > 1) core_exact[c] = 0;
            if (!core_valid[c] || slack_values[m][0] < core_slack[c]) begin
              core_slack[c] = slack_values[m][0];
              core_index[c] = i;
            end
            core_valid[c] = 1;
          end
        end
        if (core_valid[c] && core_exact[c]) begin
          core_options[c].push_back(core_slack[c]);
        end else if (core_valid[c]) begin
          for (int i = 0; i < 8; i++) begin
            int m;
            m = 8 * c + i;
            if (sample.valid[m]) begin
              for (int j = 0; j < slack_values[m].size(); j++) begin
                int v;
                bit possible;
                bit present;
                v = slack_values[m][j];
                possible = 1;
                for (int n = 0; n < 8; n++) begin
                  int other;
                  int best;
                  other = 8 * c + n;
                  if (other != m && sample.valid[other]) begin
                    best = slack_values[other][0];
                    for (int q = 0; q < slack_values[other].size(); q++) begin
                      if (slack_values[other][q] > best) best = slack_values[other][q];
                    end
                    if (best < v) possible = 0;
                  end
                end
                present = 0;
                for (int q = 0; q < core_options[c].size(); q++) begin
                  if (core_options[c][q] == v) present = 1;
                end
                if (possible && !present) core_options[c].push_back(v);
              end
            end
          end
        end
      end

      // cluster minimum
      cluster_valid = 0;
      cluster_exact = 1;
      cluster_slack = 0;
      cluster_index = 0;
      for (int c = 0; c < CORES; c++) begin
        if (core_valid[c]) begin
          if (!core_exact[c]) cluster_exact = 0;
          if (!cluster_valid || core_slack[c] < cluster_slack) begin
            cluster_slack = core_slack[c];
            cluster_index = 8 * c + core_index[c];
          end
          cluster_valid = 1;
        end
      end

      // droop windows
      droop_flags = 0;
      droop_known = 1;
      for (int m = 0; m < MONITORS; m++) begin
        if (sample.valid[m]) begin
          int s;
          s = slack_values[m][0];
          if (slack_values[m].size() > 1) taint[m] = WINDOW + 1;
          if (fill[m] == WINDOW && WINDOW * (s + depth) < sum[m]) begin
            droop_flags |= 1 << (m / 8);
          end
          if (taint[m] > 0) begin
            droop_known = 0;
            taint[m]--;
          end
          if (fill[m] == WINDOW) begin
            sum[m] -= window[m][head[m]];
          end else begin
            fill[m]++;
          end
          window[m][head[m]] = s;
          sum[m] += s;
          head[m] = (head[m] + 1) % WINDOW;
        end
      end

      // throttle, checked against the pins
      recal = recal_at(now);
      changed = 0;
      throttled_any = 0;
      for (int c = 0; c < CORES; c++) begin
        int next_states[$];
        int dut_level;
        core_bad[c] = 0;
        previous[c] = levels[c];
        if (core_valid[c]) begin
          for (int i = 0; i < level_states[c].size(); i++) begin
            for (int j = 0; j < core_options[c].size(); j++) begin
              for (int r = 0; r < 2; r++) begin
                int next_state;
                bit present;
                if ((recal == 0 && r == 1) || (recal == 1 && r == 0)) continue;
                next_state = throttle_next(level_states[c][i], core_options[c][j], r);
                present = 0;
                foreach (next_states[q]) begin
                  if (next_states[q] == next_state) present = 1;
                end
                if (!present) next_states.push_back(next_state);
              end
            end
          end
          level_states[c] = next_states;
        end
        dut_level = seen[2 * c +: 2];
        if ($isunknown(seen[2 * c +: 2])) dut_level = -1;
        begin
          int kept[$];
          for (int i = 0; i < level_states[c].size(); i++) begin
            if ((level_states[c][i] >> 8) == dut_level) kept.push_back(level_states[c][i]);
          end
          if (kept.size() == 0) begin
            string levels_text;
            levels_text = "";
            for (int i = 0; i < level_states[c].size(); i++) levels_text = {levels_text, $sformatf(" %0d/%0d", level_states[c][i] >> 8,
                                                                               level_states[c][i] & 'hff)};
            error($sformatf("thr_level core %0d at edge %0d: dut %0d, model level/dwell%s (sample %s slack %0d, recal %0d)",
                            c, now, dut_level, levels_text, core_valid[c] ? "yes" : "no", core_slack[c], recal));
            kept.push_back((dut_level < 0 ? 0 : dut_level) << 8);
            core_bad[c] = 1;
          end
          level_states[c] = kept;
          levels[c] = kept[0] >> 8;
          level_checks++;
        end
        if (levels[c] != previous[c]) begin
          changed = 1;
          level_changes++;
          if (core_valid[c]) measure_latency(k, c, levels[c]);
        end
        if (levels[c] != 0) throttled_any = 1;
      end
      if (workload_from >= 0 && k >= workload_from && k < workload_to) begin
        for (int m = 0; m < MONITORS; m++) begin
          if (sample.valid[m]) begin
            workload_codes++;
            if (!core_bad[m / 8]) matched_codes++;
          end
        end
      end

      // histogram banks
      for (int c = 0; c < CORES; c++) begin
        if (core_valid[c] && hist_run[c]) begin
          int bin;
          if (!core_exact[c]) error("bench: histogram took a sample that the model cannot resolve (stimulus fault)");
          if (core_slack[c] < hist_base) begin
            bin = 0;
          end else begin
            bin = (core_slack[c] - hist_base) >> hist_shift;
            if (bin > 31) bin = 31;
          end
          if (counts[c][bin] < COUNT_LIMIT) counts[c][bin]++;
        end
      end

      // trace and loop
      if (cluster_valid) begin
        trace_sample(cluster_slack, cluster_index, droop_flags, changed, cluster_exact && droop_known);
      end
      if (!loop_lost) begin
        bit loop_on;
        loop_on = 0;
        foreach (candidates[i]) if (candidates[i].ctrl[0]) loop_on = 1;
        if (loop_on && cluster_valid && !(cluster_exact && droop_known)) begin
          error("bench: the loop took a sample that the model cannot resolve (stimulus fault)");
        end
        loop_step(now, cluster_valid, cluster_slack, droop_flags != 0, throttled_any);
      end
    endfunction

    // cycles from the pins to thr_level, taken from the observed history
    function void measure_latency(longint k, int core, int level);
      for (longint e = k; e <= k + 12 && e <= newest_observed; e++) begin
        if (observed[e % HISTORY][2 * core +: 2] == level[1:0]) begin
          int cycles;
          cycles = int'(e - k) + 1;
          if (cycles > max_latency) max_latency = cycles;
          return;
        end
      end
    endfunction

    function void advance(longint upto);
      while (processed < upto) begin
        step(processed - 3);
      end
    endfunction
  endclass

endpackage
