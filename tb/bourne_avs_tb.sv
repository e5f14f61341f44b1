`timescale 1ns/1ps
module bourne_avs_tb;
  import avs_model_pkg::*;

  localparam longint LAG = 400;

  // clocks and resets
  real mclk_period;
  logic mclk;
  logic pmc_clk;
  logic ring_clk;
  logic mclk_rst_n;
  logic pmc_rst_n;
  logic ring_rst_n;

  // ports
  logic [767:0] mon_code;
  logic [63:0] mon_valid;
  logic [63:0] mon_edge;
  logic [15:0] thr_level;
  logic pmc_req_valid;
  logic [15:0] pmc_req_data;
  logic pmc_req_ready;
  logic pmc_volt_valid;
  logic [7:0] pmc_volt_code;
  logic pmc_volt_ready;
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_mode;
  logic [17:0] scan_out;

  bourne_avs dut (
    .mclk           (mclk),
    .mclk_rst_n     (mclk_rst_n),
    .mon_code       (mon_code),
    .mon_valid      (mon_valid),
    .mon_edge       (mon_edge),
    .thr_level      (thr_level),
    .pmc_clk        (pmc_clk),
    .pmc_rst_n      (pmc_rst_n),
    .pmc_req_valid  (pmc_req_valid),
    .pmc_req_data   (pmc_req_data),
    .pmc_req_ready  (pmc_req_ready),
    .pmc_volt_valid (pmc_volt_valid),
    .pmc_volt_code  (pmc_volt_code),
    .pmc_volt_ready (pmc_volt_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_mode      (scan_mode),
    .scan_en        (1'b0),
    .scan_in        (18'd0),
    .scan_out       (scan_out)
  );

  avs_model model;
  string test_name;
  int bench_errors;
  longint mcycle;
  longint pcycle;
  longint rcycle;
  bit finishing;

  function void fail(string text);
    bench_errors++;
    if (bench_errors <= 30) begin
      $display("ERROR [%s] %0.1f ns: %s", test_name, $realtime, text);
    end
  endfunction

  // clock generation
  initial begin
    if (!$value$plusargs("period_ns=%f", mclk_period)) begin
      mclk_period = 0.943;
    end
    mclk = 0;
    #0.31;
    forever begin
      #(mclk_period / 2.0);
      mclk = ~mclk;
    end
  end

  initial begin
    pmc_clk = 0;
    #0.77;
    forever begin
      #1.0;
      pmc_clk = ~pmc_clk;
    end
  end

  initial begin
    ring_clk = 0;
    #2.3;
    forever begin
      #5.0;
      ring_clk = ~ring_clk;
    end
  end

  // stimulus knobs
  bit [7:0] core_on;
  bit [63:0] monitor_on;
  int valid_pct;
  int cycle_period;
  int core_pos[8];
  int pos_spread;
  int bubble_pct;
  int disorder_pct;
  bit phase_random;
  bit phase_value;
  bit walk;
  int droop_pct;
  int droop_left[8];
  longint blank_from;
  longint blank_to;
  sample_t script[$];
  bit workload_window;
  longint workload_first;
  longint workload_last;

  // reset bookkeeping, in edges of each clock
  longint mclk_fall_m;
  longint mclk_rise_m;
  longint mclk_fall_p;
  longint mclk_fall_r;
  longint pmc_fall_p;
  longint pmc_rise_p;
  longint ring_fall_r;
  longint ring_rise_r;

  function bit mclk_logic_in_reset();
    return mclk_rise_m < mclk_fall_m || mcycle < mclk_rise_m + 42;
  endfunction

  task automatic assert_mclk_reset();
    mclk_rst_n = 0;
    mclk_fall_m = mcycle;
    mclk_fall_p = pcycle;
    mclk_fall_r = rcycle;
    begin
      event_t value;
      value.kind = EV_MCLK_FALL;
      value.t_lo = mcycle;
      value.t_hi = mcycle;
      model.post(value);
    end
  endtask

  task automatic release_mclk_reset();
    mclk_rst_n = 1;
    mclk_rise_m = mcycle;
    blank_from = mcycle + 36;
    blank_to = mcycle + 43;
    begin
      event_t value;
      value.kind = EV_MCLK_RISE;
      value.t_lo = mcycle;
      value.t_hi = mcycle;
      model.post(value);
    end
  endtask

  longint pmc_reset_fall_m;

  task automatic assert_pmc_reset();
    pmc_rst_n = 0;
    pmc_fall_p = pcycle;
    pmc_reset_fall_m = mcycle;
  endtask

  task automatic release_pmc_reset();
    event_t value;
    pmc_rst_n = 1;
    pmc_rise_p = pcycle;
    value.kind = EV_PMC_RESET;
    value.t_lo = pmc_reset_fall_m;
    value.t_hi = mcycle + 16 + ACK_LATENCY;
    model.post(value);
  endtask

  task automatic assert_ring_reset();
    ring_rst_n = 0;
    ring_fall_r = rcycle;
  endtask

  task automatic release_ring_reset();
    ring_rst_n = 1;
    ring_rise_r = rcycle;
  endtask

  function automatic logic [11:0] make_code(int pos, bit bubble, bit disorder);
    logic [11:0] code;
    int index;
    if (disorder) begin
      return 12'($urandom);
    end
    code = (pos >= 12) ? 12'hfff : 12'((1 << pos) - 1);
    if (bubble) begin
      if (pos >= 2 && $urandom_range(1, 0) == 1) begin
        index = $urandom_range(pos - 2, 0);
        code[index] = 1'b0;
      end else if (pos <= 10) begin
        index = $urandom_range(11, pos + 1);
        code[index] = 1'b1;
      end
    end
    return code;
  endfunction

  function automatic sample_t make_sample(longint edge_index);
    sample_t value;
    value.code = '0;
    value.valid = '0;
    value.phase = '0;
    if (edge_index >= blank_from && edge_index <= blank_to) begin
      return value;
    end
    if (script.size() > 0) begin
      value = script.pop_front();
      return value;
    end
    if (cycle_period > 1 && (edge_index % cycle_period) != 0) begin
      return value;
    end
    for (int c = 0; c < 8; c++) begin
      int centre;
      if (walk && $urandom_range(199, 0) == 0) begin
        core_pos[c] = core_pos[c] + $urandom_range(2, 0) - 1;
        if (core_pos[c] < 3) core_pos[c] = 3;
        if (core_pos[c] > 11) core_pos[c] = 11;
      end
      if (droop_pct > 0 && droop_left[c] == 0 && $urandom_range(9999, 0) < droop_pct) begin
        droop_left[c] = $urandom_range(8, 3);
      end
      centre = core_pos[c];
      if (droop_left[c] > 0) begin
        centre = centre - 4;
        droop_left[c]--;
      end
      for (int i = 0; i < 8; i++) begin
        int m;
        int pos;
        m = 8 * c + i;
        if (core_on[c] && monitor_on[m] && $urandom_range(99, 0) < valid_pct) begin
          pos = centre + $urandom_range(2 * pos_spread, 0) - pos_spread;
          if (pos < 0) pos = 0;
          if (pos > 12) pos = 12;
          value.valid[m] = 1'b1;
          value.code[12 * m +: 12] = make_code(pos, $urandom_range(99, 0) < bubble_pct,
                                                $urandom_range(99, 0) < disorder_pct);
          value.phase[m] = phase_random ? 1'($urandom) : phase_value;
        end
      end
    end
    return value;
  endfunction

  function automatic sample_t single_code(int monitor, int pos, bit phase);
    sample_t value;
    value.code = '0;
    value.valid = '0;
    value.phase = '0;
    value.valid[monitor] = 1'b1;
    value.code[12 * monitor +: 12] = make_code(pos, 0, 0);
    value.phase[monitor] = phase;
    return value;
  endfunction

  function automatic sample_t code_set(bit [63:0] which, int pos[64]);
    sample_t value;
    value = empty_sample();
    for (int m = 0; m < 64; m++) begin
      if (which[m]) begin
        value.valid[m] = 1'b1;
        value.code[12 * m +: 12] = make_code(pos[m], 0, 0);
        value.phase[m] = m % 2;
      end
    end
    return value;
  endfunction

  function automatic sample_t monitor_column(int index, logic [11:0] code);
    sample_t value;
    value = empty_sample();
    for (int c = 0; c < 8; c++) begin
      value.valid[8 * c + index] = 1'b1;
      value.code[12 * (8 * c + index) +: 12] = code;
      value.phase[8 * c + index] = c % 2;
    end
    return value;
  endfunction

  function automatic sample_t empty_sample();
    sample_t value;
    value.code = '0;
    value.valid = '0;
    value.phase = '0;
    return value;
  endfunction

  task automatic traffic_off();
    core_on = 0;
    script.delete();
  endtask

  task automatic traffic_defaults();
    core_on = 0;
    monitor_on = '1;
    valid_pct = 100;
    cycle_period = 1;
    for (int c = 0; c < 8; c++) begin
      core_pos[c] = 9;
      droop_left[c] = 0;
    end
    pos_spread = 1;
    bubble_pct = 0;
    disorder_pct = 0;
    phase_random = 1;
    phase_value = 0;
    walk = 0;
    droop_pct = 0;
  endtask

  // pins driven and thr_level taken at the falling edge
  always @(posedge mclk) begin
    mcycle <= mcycle + 1;
  end

  always @(negedge mclk) begin
    sample_t value;
    if (model != null) begin
      model.push_observed(mcycle, thr_level);
      if (mcycle >= 46 && $isunknown(thr_level)) begin
        fail($sformatf("thr_level is unknown (%b) at mclk edge %0d", thr_level, mcycle));
      end
      value = make_sample(mcycle + 1);
      if (workload_window) begin
        if (workload_first < 0) begin
          workload_first = mcycle + 1;
          model.workload_from = workload_first;
          model.workload_to = workload_first + 1000000;
        end
        workload_last = mcycle + 1;
      end
      mon_code <= value.code;
      mon_valid <= value.valid;
      mon_edge <= value.phase;
      model.push_sample(mcycle + 1, value);
      if (!finishing) begin
        model.advance(mcycle - LAG);
      end
    end
  end

  // pmc side
  int volt_queue[$];
  int ready_mode;
  int ready_hold;
  bit request_active;
  logic [15:0] request_word;
  int volt_transfers;
  int request_transfers;
  longint last_volt_m;
  longint last_volt_p;
  int closed_checks;

  always @(negedge pmc_clk) begin
    logic valid_now;
    logic [15:0] data_now;
    logic volt_ready_now;
    logic ready_next;
    longint edge_next;
    bit closed_mclk;
    bit closed_pmc;
    bit port_live;
    valid_now = pmc_req_valid;
    data_now = pmc_req_data;
    volt_ready_now = pmc_volt_ready;
    edge_next = pcycle + 1;

    // the port may show anything from a random start until the first pmc and mclk resets have acted
    port_live = model != null && pcycle >= 8;

    if (port_live && ($isunknown(valid_now) || $isunknown(volt_ready_now))) begin
      fail($sformatf("pmc_req_valid %b or pmc_volt_ready %b unknown at pmc edge %0d", valid_now, volt_ready_now, edge_next));
    end

    // ports closed while the logic behind them is in reset
    closed_mclk = mclk_fall_p >= 0 && edge_next >= mclk_fall_p + 3 && mclk_logic_in_reset();
    closed_pmc = pmc_fall_p >= 0 && edge_next >= pmc_fall_p + 3 && (pmc_rise_p < pmc_fall_p || edge_next <= pmc_rise_p + 6);
    if (port_live && (closed_mclk || closed_pmc)) closed_checks++;
    if (port_live && (closed_mclk || closed_pmc) && (valid_now !== 1'b0 || volt_ready_now !== 1'b0)) begin
      fail($sformatf("pmc port open during a reset: pmc_req_valid %b pmc_volt_ready %b at pmc edge %0d (%s reset)",
                     valid_now, volt_ready_now, edge_next, closed_mclk ? "mclk" : "pmc"));
    end

    // request channel
    if (!port_live) begin
      request_active = 0;
    end else if (valid_now === 1'b1) begin
      if (!request_active) begin
        event_t value;
        request_active = 1;
        request_word = data_now;
        value.kind = EV_REQUEST;
        value.t_lo = mcycle;
        value.t_hi = mcycle;
        value.data = data_now;
        model.post(value);
      end else if (data_now !== request_word) begin
        fail($sformatf("pmc_req_data changed from 0x%04h to 0x%04h while valid was held", request_word, data_now));
      end
    end else if (request_active) begin
      if (!(closed_mclk || closed_pmc || pmc_rst_n == 0 || mclk_rst_n == 0 ||
            (mclk_fall_p >= 0 && mclk_logic_in_reset()) || (pmc_fall_p >= 0 && edge_next <= pmc_rise_p + 8))) begin
        fail($sformatf("pmc_req_valid fell without a transfer (word 0x%04h)", request_word));
      end
      request_active = 0;
    end
    case (ready_mode)
      0: ready_next = 1'b1;
      1: ready_next = 1'b0;
      default: begin
        if (ready_hold > 0) begin
          ready_next = 1'b0;
          ready_hold--;
        end else begin
          ready_next = 1'b1;
        end
      end
    endcase
    pmc_req_ready <= ready_next;
    if (port_live && valid_now === 1'b1 && ready_next) begin
      event_t value;
      value.kind = EV_ACK;
      value.t_lo = mcycle + 1;
      value.t_hi = mcycle + 2 + ACK_LATENCY;
      model.post(value);
      request_active = 0;
      request_transfers++;
      if (ready_mode == 2) ready_hold = $urandom_range(400, 20);
    end

    // voltage code channel
    if (volt_queue.size() > 0) begin
      pmc_volt_valid <= 1'b1;
      pmc_volt_code <= volt_queue[0][7:0];
      if (port_live && volt_ready_now === 1'b1) begin
        event_t value;
        value.kind = EV_VOLT;
        value.t_lo = mcycle + 1;
        value.t_hi = mcycle + 2 + VOLT_LATENCY;
        value.data = volt_queue[0];
        model.post(value);
        last_volt_m = mcycle;
        last_volt_p = edge_next;
        volt_transfers++;
        void'(volt_queue.pop_front());
      end
    end else begin
      pmc_volt_valid <= 1'b0;
      pmc_volt_code <= 8'h00;
    end
  end

  always @(posedge pmc_clk) begin
    pcycle <= pcycle + 1;
  end

  // ring side
  logic [8:0] ring_send_bytes[$];
  bit ring_send_cut;
  int ring_in_index;
  logic [7:0] ring_in_header;
  bit forward_expected;
  logic [7:0] forward_byte;
  bit forward_next;
  logic [7:0] forward_next_byte;
  int response_count;
  logic [7:0] response_bytes[7];
  longint response_first_m;
  longint response_first_r;
  bit previous_out_valid;
  longint node_request_m;
  longint node_request_r;
  longint ring_in_last_r;
  int node_requests;
  logic [55:0] responses[$];
  longint response_times[$];
  int responses_total;
  int forwarded_total;
  int out_bytes_total;
  bit scan_reset_check;
  int scan_checks;

  always @(posedge ring_clk) begin
    rcycle <= rcycle + 1;
  end

  always @(negedge ring_clk) begin
    logic out_valid;
    logic [7:0] out_data;
    logic in_valid;
    logic [7:0] in_data;
    longint edge_next;
    bit closed;
    bit port_live;
    out_valid = ring_out_valid;
    out_data = ring_out_data;
    in_valid = ring_in_valid;
    in_data = ring_in_data;
    edge_next = rcycle + 1;
    port_live = model != null && rcycle >= 6;

    if (port_live && $isunknown(out_valid)) begin
      fail($sformatf("ring_out_valid unknown at ring edge %0d", edge_next));
    end

    // with the synchronizers bypassed, the port closes at the first edge after the fall
    if (scan_reset_check && ring_fall_r >= 0 && rcycle == ring_fall_r + 1) begin
      scan_checks++;
      if (out_valid !== 1'b0) begin
        fail($sformatf("ring_out_valid %b at ring edge %0d, the first after ring_rst_n fell with scan_mode set",
                       out_valid, rcycle));
      end
    end

    // output seen at the coming edge
    closed = ring_fall_r >= 0 && rcycle >= ring_fall_r + 2 && (ring_rise_r < ring_fall_r || rcycle < ring_rise_r + 4);
    if (!port_live) begin
      forward_expected = 0;
      response_count = 0;
    end else if (closed) begin
      closed_checks++;
      if (out_valid !== 1'b0) begin
        fail($sformatf("ring_out_valid high at ring edge %0d while the ring logic is in reset", edge_next));
      end
      forward_expected = 0;
      response_count = 0;
    end else if (ring_fall_r >= 0 && rcycle >= ring_fall_r && rcycle < ring_fall_r + 2) begin
      forward_expected = 0;
      response_count = 0;
    end else if (forward_expected && response_count != 0) begin
      // bytes that arrive while the node sends its own response are dropped
      if (out_valid !== 1'b1) begin
        fail($sformatf("ring: response packet cut short after %0d bytes", response_count));
        response_count = 0;
      end else begin
        response_bytes[response_count] = out_data;
        response_count++;
        if (response_count == 7) begin
          responses.push_back({response_bytes[0], response_bytes[1], response_bytes[2], response_bytes[3],
                               response_bytes[4], response_bytes[5], response_bytes[6]});
          response_times.push_back(response_first_m);
          responses_total++;
          response_count = 0;
        end
      end
    end else if (forward_expected) begin
      if (out_valid !== 1'b1 || out_data !== forward_byte) begin
        fail($sformatf("ring forward: expected byte 0x%02h, ring_out valid %b data 0x%02h at ring edge %0d",
                       forward_byte, out_valid, out_data, edge_next));
      end
      forwarded_total++;
    end else if (out_valid === 1'b1) begin
      if (response_count == 0) begin
        if (previous_out_valid) begin
          fail("ring: response packet follows another packet without an idle cycle");
        end
        response_first_m = mcycle;
        response_first_r = edge_next;
      end
      response_bytes[response_count] = out_data;
      response_count++;
      if (response_count == 7) begin
        responses.push_back({response_bytes[0], response_bytes[1], response_bytes[2], response_bytes[3],
                             response_bytes[4], response_bytes[5], response_bytes[6]});
        response_times.push_back(response_first_m);
        responses_total++;
        response_count = 0;
      end
    end else begin
      if (response_count != 0) begin
        fail($sformatf("ring: response packet cut short after %0d bytes", response_count));
        response_count = 0;
      end
    end
    previous_out_valid = port_live && out_valid === 1'b1;
    if (previous_out_valid) out_bytes_total++;

    // bytes driven now are taken at the coming edge and leave one edge later
    forward_next = 0;
    if (ring_send_bytes.size() > 0) begin
      logic [8:0] next;
      next = ring_send_bytes.pop_front();
      in_valid = next[8];
      in_data = next[7:0];
    end else begin
      in_valid = 1'b0;
      in_data = 8'h00;
    end
    ring_in_valid <= in_valid;
    ring_in_data <= in_data;
    closed = ring_fall_r >= 0 && edge_next >= ring_fall_r + 1 && (ring_rise_r < ring_fall_r || edge_next <= ring_rise_r + 4);
    if (in_valid && !closed) begin
      bit forward;
      ring_in_last_r = edge_next;
      if (ring_in_index == 0) begin
        ring_in_header = in_data;
      end
      forward = ring_in_header[1:0] >= 2 || ring_in_header[7:4] != 0;
      if (forward) begin
        forward_next = 1;
        forward_next_byte = in_data;
        if (ring_in_index == 0 && ring_in_header[1:0] < 2) begin
          forward_next_byte = in_data - 8'h10;
        end
      end
      ring_in_index++;
      if (ring_in_index == 7 && !forward) begin
        node_request_m = mcycle;
        node_request_r = edge_next;
        node_requests++;
      end
    end else begin
      ring_in_index = 0;
    end
    forward_expected = forward_next;
    forward_byte = forward_next_byte;
  end

  function automatic void packet_bytes(int header, int addr, longint data, output logic [7:0] bytes[7]);
    bytes[0] = header[7:0];
    bytes[1] = addr[15:8];
    bytes[2] = addr[7:0];
    bytes[3] = data[31:24];
    bytes[4] = data[23:16];
    bytes[5] = data[15:8];
    bytes[6] = data[7:0];
  endfunction

  // bytes sent after the seventh of the next packet
  logic [7:0] ring_tail[$];

  task automatic ring_push(logic [7:0] bytes[7], int count);
    for (int i = 0; i < count; i++) begin
      ring_send_bytes.push_back({1'b1, bytes[i]});
    end
    foreach (ring_tail[i]) ring_send_bytes.push_back({1'b1, ring_tail[i]});
    ring_tail.delete();
    ring_send_bytes.push_back(9'h000);
    while (!(ring_send_bytes.size() == 0)) begin
      @(negedge ring_clk);
    end
  endtask

  // reads carry data bytes that the node must ignore
  function automatic longint read_filler(int addr);
    return 32'hc3a5_5a3c ^ {addr[15:0], addr[15:0]};
  endfunction

  // one access to this node at a time, checked against the model when the model reaches it
  typedef struct {
    int op;
    int addr;
    longint data;
  } ring_request_t;

  ring_request_t ring_requests[$];
  int ring_tickets;
  int ring_served;
  int ring_status_of[int];
  longint ring_data_of[int];

  // waits for the answer to one access, checks its form and passes it to the model
  task automatic ring_answer(ring_request_t request, longint t_lo, longint request_r, bit to_model, output int status,
                             output longint rdata);
    logic [55:0] answer;
    int waited;
    longint t_hi;
    event_t value;
    waited = 0;
    while (responses.size() == 0 && waited < 300) begin
      @(negedge ring_clk);
      waited++;
    end
    status = -1;
    rdata = 0;
    if (responses.size() == 0) begin
      fail($sformatf("ring: no response to %s of 0x%04h", request.op == 1 ? "write" : "read", request.addr));
      return;
    end
    answer = responses.pop_front();
    t_hi = response_times.pop_front();
    status = answer[51:50];
    rdata = answer[31:0];
    if (answer[49:48] != 2 || answer[55:52] != 0 || answer[47:32] != request.addr[15:0]) begin
      fail($sformatf("ring: response header 0x%02h address 0x%04h to access of 0x%04h",
                     answer[55:48], answer[47:32], request.addr));
    end
    if (status != 0 && rdata != 0) begin
      fail($sformatf("ring: response with status %0d carries data 0x%08h", status, rdata));
    end
    if (request.op == 1 && status == 0 && rdata != (request.data & 'hffffffff)) begin
      fail($sformatf("ring: write response data 0x%08h, written 0x%08h", rdata, request.data));
    end

    // not ready while the mclk logic is in reset
    if (mclk_fall_r > 0 && request_r >= mclk_fall_r + 3 &&
        (mclk_rise_m < mclk_fall_m || t_lo + 2 < mclk_rise_m + 42)) begin
      if (status != 2) begin
        fail($sformatf("ring: access of 0x%04h during an mclk reset answered %0d, not 2", request.addr, status));
      end
    end
    value.kind = (request.op == 1) ? EV_WRITE : EV_READ;
    value.t_lo = t_lo;
    value.t_hi = t_hi;
    value.addr = request.addr;
    value.data = (request.op == 1) ? request.data : rdata;
    value.status = status;
    if (to_model) model.post(value);
  endtask

  initial begin : ring_server
    logic [7:0] bytes[7];
    int status;
    longint rdata;
    ring_request_t request;
    ring_served = 0;
    forever begin
      while (!(ring_requests.size() > 0)) begin
        @(negedge ring_clk);
      end
      request = ring_requests[0];
      packet_bytes(request.op, request.addr, (request.op == 1) ? request.data : read_filler(request.addr), bytes);
      ring_push(bytes, 7);
      ring_answer(request, node_request_m, node_request_r, 1, status, rdata);
      ring_status_of[ring_served] = status;
      ring_data_of[ring_served] = rdata;
      void'(ring_requests.pop_front());
      ring_served++;
    end
  end

  task automatic ring_access(input int op, input int addr, input longint wdata, output int status, output longint rdata);
    ring_request_t request;
    int ticket;
    ticket = ring_tickets;
    ring_tickets++;
    request.op = op;
    request.addr = addr;
    request.data = wdata;
    ring_requests.push_back(request);
    while (!(ring_served > ticket)) begin
      #10;
    end
    status = ring_status_of[ticket];
    rdata = ring_data_of[ticket];
  endtask

  task automatic post_write(int addr, longint data, longint t_lo, longint t_hi);
    event_t value;
    value.kind = EV_WRITE;
    value.t_lo = t_lo;
    value.t_hi = t_hi;
    value.addr = addr;
    value.data = data;
    value.status = 0;
    model.post(value);
  endtask

  task automatic ring_write(int addr, longint data);
    int status;
    longint rdata;
    ring_access(1, addr, data, status, rdata);
  endtask

  task automatic ring_read(int addr, output longint data, output int status);
    ring_access(0, addr, 0, status, data);
  endtask

  task automatic ring_read_check(int addr);
    int status;
    longint data;
    ring_access(0, addr, 0, status, data);
  endtask

  task automatic mclk_cycles(int count);
    #(count * mclk_period);
  endtask

  task automatic wait_model();
    longint target;
    target = mcycle;
    while (model.processed < target) begin
      #(16 * mclk_period);
    end
  endtask

  // setup helpers
  task automatic throttle_setup(int up1, int up2, int up3, int down1, int down2, int down3, int dwell);
    ring_write(A_THR_UP1, up1 & 'h3ff);
    ring_write(A_THR_UP1 + 1, up2 & 'h3ff);
    ring_write(A_THR_UP1 + 2, up3 & 'h3ff);
    ring_write(A_THR_UP1 + 3, down1 & 'h3ff);
    ring_write(A_THR_UP1 + 4, down2 & 'h3ff);
    ring_write(A_THR_UP1 + 5, down3 & 'h3ff);
    ring_write(A_THR_DWELL, dwell);
  endtask

  task automatic standard_throttle();
    throttle_setup(144, 96, 48, 160, 112, 64, 3);
  endtask

  // flat words give thresholds that no voltage moves
  function automatic int cal_word(int band, int monitor, bit flat);
    int low_rise;
    int low_fall;
    int high_rise;
    int high_fall;
    low_rise = 40 + ((monitor * 7 + band * 5) % 32);
    low_fall = 44 + ((monitor * 11 + band * 3) % 28);
    high_rise = flat ? low_rise : 8 + ((monitor * 5 + band * 7) % 24);
    high_fall = flat ? low_fall : 12 + ((monitor * 3 + band * 11) % 20);
    return low_rise | (low_fall << 8) | (high_rise << 16) | (high_fall << 24);
  endfunction

  task automatic cal_band_setup(int band, int vlow, int vhigh, bit flat = 0);
    ring_write(A_CAL_VLOW + 4 * band, vlow);
    ring_write(A_CAL_VLOW + 4 * band + 1, vhigh);
    ring_write(A_CAL_VLOW + 4 * band + 2, 4096 / (vhigh - vlow));
    for (int m = 0; m < 64; m++) begin
      ring_write(A_CAL_SRAM + 64 * band + m, cal_word(band, m, flat));
    end
  endtask

  task automatic send_volt(int code);
    volt_queue.push_back(code);
    while (!(volt_queue.size() == 0)) begin
      #2;
    end
  endtask

  task automatic read_thresholds();
    for (int i = 0; i < 128; i++) begin
      ring_read_check(A_THRESHOLD + i);
    end
  endtask

  task automatic read_trace_records(int first, int count, bit both_halves);
    for (int n = 0; n < count; n++) begin
      ring_read_check(A_TRACE_RECORD + 2 * ((first + n) % 512));
      if (both_halves) ring_read_check(A_TRACE_RECORD + 2 * ((first + n) % 512) + 1);
    end
  endtask

  task automatic trace_readout(int count);
    int pointer;
    wait_model();
    pointer = model.trace_pointer;
    ring_read_check(A_TRACE_STATUS);
    read_trace_records((pointer - count + 512) % 512, count, 1);
  endtask

  // runs
  task automatic run_workload();
    longint start_m;
    longint stop_m;
    real start_ns;
    real stop_ns;
    real idle_start_ns;
    real idle_stop_ns;
    throttle_setup(150, 100, 40, 170, 120, 60, 4);
    ring_write(A_DROOP_DEPTH, 'h28);
    ring_write(A_CAL_GUARD, 'h06);
    cal_band_setup(0, 'h40, 'hc0);
    send_volt('h90);
    mclk_cycles(300);
    ring_read_check(A_CAL_STATUS);
    ring_write(A_HIST_BASE, 'h3c0);
    ring_write(A_HIST_SHIFT, 3);
    ring_write(A_HIST_CLEAR, 'hff);
    ring_write(A_HIST_RUN, 'hff);
    ring_write(A_TRACE_RATE, 63);
    ring_write(A_TRACE_MASK, 'h1);
    ring_write(A_TRACE_POST, 300);
    ring_write(A_TRACE_CMD, 1);
    ring_write(A_LOOP_TARGET, 40);
    ring_write(A_LOOP_GAIN, 'h12);
    ring_write(A_LOOP_VBASE, 'h90);
    ring_write(A_LOOP_VMIN, 'h60);
    ring_write(A_LOOP_VMAX, 'hb0);
    ring_write(A_LOOP_CTRL, 'h0801);
    mclk_cycles(20);

    // sustained workload
    traffic_defaults();
    walk = 1;
    pos_spread = 2;
    bubble_pct = 10;
    disorder_pct = 1;
    droop_pct = 8;
    for (int c = 0; c < 8; c++) core_pos[c] = 6 + c % 5;
    workload_first = -1;
    workload_last = -1;
    // long enough for the trace sample count to pass 2^14
    @(negedge mclk);
    start_ns = $realtime;
    core_on = 'hff;
    workload_window = 1;
    mclk_cycles(16600);
    @(negedge mclk);
    workload_window = 0;
    model.workload_to = workload_last + 1;
    traffic_off();
    stop_ns = $realtime;
    start_m = workload_first;
    stop_m = workload_last;

    // idle window, ring quiet
    mclk_cycles(10);
    idle_start_ns = $realtime;
    mclk_cycles(2500);
    idle_stop_ns = $realtime;
    wait_model();

    // readout
    ring_write(A_LOOP_CTRL, 0);
    ring_write(A_HIST_RUN, 0);
    ring_write(A_TRACE_CMD, 2);
    for (int b = 0; b < 32; b += 4) ring_read_check(A_HIST_BIN + 64 * 2 + 2 * b);
    ring_read_check(A_HIST_BIN + 64 * 7 + 2 * 12);
    ring_read_check(A_HIST_BIN + 64 * 7 + 2 * 12 + 1);
    trace_readout(12);
    ring_read_check(A_LOOP_STATUS);
    wait_model();
    $display("FIGURE codes_per_cycle %0.2f", real'(model.matched_codes) / real'(stop_m - start_m + 1));
    $display("FIGURE cycles %0d", stop_m - start_m + 1);
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", stop_ns);
    $display("FIGURE idle_start_ns %0.1f", idle_start_ns);
    $display("FIGURE idle_end_ns %0.1f", idle_stop_ns);
    if (model.workload_codes != 64 * (stop_m - start_m + 1)) begin
      fail($sformatf("workload: %0d codes in %0d cycles", model.workload_codes, stop_m - start_m + 1));
    end
    if (model.matched_codes != 64 * (stop_m - start_m + 1)) begin
      fail($sformatf("workload: %0d of %0d codes matched the model", model.matched_codes, 64 * (stop_m - start_m + 1)));
    end
  endtask

  task automatic run_wake();
    standard_throttle();
    ring_write(A_THR_DWELL, 2);
    ring_write(A_DROOP_DEPTH, 'h30);
    ring_write(A_HIST_BASE, 0);
    ring_write(A_HIST_SHIFT, 3);
    ring_write(A_HIST_CLEAR, 'hff);
    ring_write(A_HIST_RUN, 'hff);
    ring_write(A_TRACE_MASK, 'h1);
    ring_write(A_TRACE_RATE, 0);
    ring_write(A_TRACE_CMD, 1);
    traffic_defaults();
    mclk_cycles(200);

    // single codes after idle
    for (int n = 0; n < 12; n++) begin
      script.push_back(single_code(8 * (n % 8) + (n % 3), (n % 4 == 0) ? 1 : 12, n % 2));
      mclk_cycles(40 + 13 * n);
    end

    // alternate cycles on core 6
    cycle_period = 2;
    core_on = 8'b0100_0000;
    core_pos[6] = 6;
    pos_spread = 4;
    mclk_cycles(400);
    traffic_off();
    mclk_cycles(100);

    // level 2 with the release dwell one short, then idle and wake
    cycle_period = 1;
    for (int n = 0; n < 3; n++) script.push_back(single_code(16, 4, 0));
    script.push_back(single_code(16, 9, 0));
    mclk_cycles(150);
    script.push_back(single_code(16, 9, 1));
    mclk_cycles(60);

    // cores asleep among running ones, waking
    core_on = 8'b0000_1111;
    core_pos[0] = 8;
    core_pos[1] = 5;
    core_pos[2] = 10;
    core_pos[3] = 3;
    pos_spread = 3;
    valid_pct = 100;
    mclk_cycles(1500);
    for (int n = 0; n < 30; n++) begin
      core_on = 8'($urandom) & 8'b1101_1111;
      cycle_period = 1 + (n % 3 == 0);
      mclk_cycles($urandom_range(150, 20));
      if (n % 5 == 0) begin
        traffic_off();
        mclk_cycles($urandom_range(200, 60));
      end
    end
    traffic_off();
    mclk_cycles(200);

    // bank 5 slept throughout
    ring_write(A_HIST_RUN, 0);
    ring_write(A_TRACE_CMD, 2);
    for (int b = 0; b < 32; b++) ring_read_check(A_HIST_BIN + 64 * 5 + 2 * b);
    for (int b = 0; b < 32; b += 4) ring_read_check(A_HIST_BIN + 64 * 0 + 2 * b);
    ring_read_check(A_TRACE_STATUS);
    wait_model();
    $display("FIGURE code_to_throttle_cycles %0d", model.max_latency);
    if (model.max_latency > 6 || model.max_latency == 0) begin
      fail($sformatf("code to throttle latency %0d cycles", model.max_latency));
    end
  endtask

  task automatic run_recal();
    longint data;
    int status;
    throttle_setup(20, -20, -60, 40, 0, -40, 2);
    cal_band_setup(0, 'h40, 'hc0);
    cal_band_setup(1, 'h20, 'h60);
    ring_write(A_CAL_GUARD, 'h04);
    traffic_defaults();
    pos_spread = 3;
    valid_pct = 40;
    for (int c = 0; c < 8; c++) core_pos[c] = 3 + c;

    // single change
    core_on = 'hff;
    send_volt('h70);
    mclk_cycles(200);
    traffic_off();
    mclk_cycles(20);
    ring_read_check(A_CAL_STATUS);
    ring_read_check(A_STATUS);
    for (int i = 0; i < 128; i += 7) ring_read_check(A_THRESHOLD + i);

    // a ring access that meets a pass
    fork
      ring_read(A_CAL_SRAM + 5, data, status);
    join_none
    #64;
    volt_queue.push_back('h78);
    mclk_cycles(400);
    $display("note: CAL_SRAM read sent to meet a pass answered status %0d", status);
    ring_read_check(A_CAL_STATUS);

    // fast ramp with a band change inside it
    core_on = 'hff;
    for (int n = 0; n < 14; n++) begin
      send_volt('h50 + 6 * n);
      mclk_cycles(20 + 4 * (n % 5));
      if (n == 2) begin
        fork
          ring_read_check(A_THRESHOLD + 41);
        join_none
      end
      if (n == 7) begin
        fork
          ring_write(A_CAL_BAND, 1);
        join_none
      end
    end
    mclk_cycles(300);
    traffic_off();
    mclk_cycles(20);
    ring_read_check(A_CAL_STATUS);
    ring_read_check(A_STATUS);
    read_thresholds();

    // band and guard together, threshold clamping
    ring_write(A_CAL_GUARD, 'hf0);
    core_on = 'hff;
    ring_write(A_CAL_BAND, 0);
    mclk_cycles(200);
    traffic_off();
    mclk_cycles(20);
    ring_read_check(A_CAL_STATUS);
    for (int i = 3; i < 128; i += 17) ring_read_check(A_THRESHOLD + i);

    // a voltage at the low calibration point
    ring_write(A_CAL_GUARD, 'h02);
    send_volt('h3c);
    mclk_cycles(150);
    ring_read_check(A_STATUS);
    for (int i = 5; i < 128; i += 19) ring_read_check(A_THRESHOLD + i);
    wait_model();
    $display("FIGURE recalibration_cycles %0d", model.max_pass);
  endtask

  // UP1 alone, falls after one sample: a core is at level 1 exactly while its last sample is below UP1
  task automatic position_boundaries();
    logic [11:0] codes[$];
    bit listed[int];
    for (int p = 0; p <= 12; p++) codes.push_back(12'((1 << p) - 1));
    for (int j = 0; j < 12; j++) codes.push_back(12'hfff & ~(12'd1 << j));
    for (int j = 0; j < 10; j++) codes.push_back(12'hfff & ~(12'd1 << j) & ~(12'd1 << (j + 2)));
    for (int j = 0; j < 11; j++) codes.push_back(12'hfff & ~(12'd3 << j));
    for (int p = 0; p < 11; p++) codes.push_back(12'((1 << p) - 1) | (12'd1 << (p + 1)));
    for (int p = 2; p <= 12; p++) codes.push_back(12'((1 << p) - 1) & ~(12'd1 << (p - 2)));
    ring_write(A_THR_DWELL, 1);
    for (int x = 1; x <= 12; x++) begin
      ring_write(A_THR_UP1, 16 * x);
      listed.delete();
      foreach (codes[n]) begin
        int pos;
        pos = position(codes[n]);
        if ((pos == x || pos == x - 1) && !listed.exists(int'(codes[n]))) begin
          listed[int'(codes[n])] = 1;
          for (int i = 0; i < 8; i++) begin
            script.push_back(monitor_column(i, codes[n]));
            script.push_back(monitor_column(i, 12'hfff));
          end
        end
      end
      while (!(script.size() == 0)) begin
        @(negedge mclk);
      end
      mclk_cycles(12);
    end
  endtask

  task automatic run_throttle();
    traffic_defaults();

    // every bubble pattern on every monitor, one position boundary at a time
    position_boundaries();

    standard_throttle();

    // rise at once, fall one level per dwell
    for (int n = 0; n < 4; n++) script.push_back(single_code(0, 11, 0));
    script.push_back(single_code(0, 1, 0));
    for (int n = 0; n < 8; n++) script.push_back(single_code(0, 5, 1));
    for (int n = 0; n < 8; n++) script.push_back(single_code(0, 8, 0));
    for (int n = 0; n < 8; n++) script.push_back(single_code(0, 12, 0));
    mclk_cycles(100);

    // dwell counted in valid samples, holding through gaps
    for (int n = 0; n < 6; n++) begin
      script.push_back(single_code(9, 2, 0));
      for (int g = 0; g < n; g++) script.push_back(empty_sample());
    end
    for (int n = 0; n < 12; n++) begin
      script.push_back(single_code(9, 12, 1));
      for (int g = 0; g < (n * 7) % 5; g++) script.push_back(empty_sample());
    end
    mclk_cycles(200);

    // random levels, sparse and dense
    core_on = 'hff;
    pos_spread = 6;
    for (int c = 0; c < 8; c++) core_pos[c] = 6;
    valid_pct = 5;
    mclk_cycles(1500);
    valid_pct = 60;
    mclk_cycles(1500);
    traffic_off();
    mclk_cycles(50);

    // a dwell of 0 acts as 1
    ring_write(A_THR_DWELL, 0);
    core_on = 'hff;
    valid_pct = 10;
    mclk_cycles(1500);
    traffic_off();
    mclk_cycles(50);

    // no fall while a recalibration is active
    ring_write(A_THR_DWELL, 40);
    for (int c = 0; c < 8; c++) begin
      ring_write(A_CAL_SRAM + 8 * c, 0);
      ring_write(A_CAL_SRAM + 64 + 8 * c, 0);
    end
    monitor_on = 64'h0101_0101_0101_0101;
    core_on = 'hff;
    valid_pct = 100;
    for (int c = 0; c < 8; c++) core_pos[c] = 1;
    pos_spread = 0;
    mclk_cycles(20);
    for (int c = 0; c < 8; c++) core_pos[c] = 12;
    mclk_cycles(2);
    send_volt('h30);
    mclk_cycles(200);
    for (int c = 0; c < 8; c++) core_pos[c] = 1;
    mclk_cycles(20);
    for (int c = 0; c < 8; c++) core_pos[c] = 12;
    fork
      ring_write(A_CAL_BAND, 1);
    join_none
    mclk_cycles(300);
    traffic_off();
    mclk_cycles(100);
  endtask

  // every sample traced while the windows of all 64 monitors fill, wrap and meet the depth exactly
  task automatic droop_windows();
    int pos[64];
    int base[64];
    int pattern[6];
    int steps[WINDOW - 1];
    int total;
    bit [63:0] which;
    int checked[$];
    int records;

    // deviations from base + 2 that differ entry by entry and add up to 2
    pattern = '{3, -2, 1, -1, 2, -3};
    total = 0;
    for (int j = 0; j < WINDOW - 2; j++) begin
      steps[j] = pattern[j % 6];
      total += steps[j];
    end
    steps[WINDOW - 2] = 2 - total;

    ring_write(A_TRACE_MASK, 0);
    ring_write(A_TRACE_RATE, 0);
    ring_write(A_TRACE_CMD, 1);
    records = 0;

    // all but one sample in alternate cycles, then a deep drop as the last, which is no droop
    for (int t = 0; t < 2 * WINDOW; t++) begin
      for (int m = 0; m < 64; m++) begin
        pos[m] = (t < 2 * WINDOW - 2) ? 10 + (t / 2 + m) % 3 : 0;
        which[m] = (t + m) % 2 == 0;
      end
      if (t >= 2 * WINDOW - 2) checked.push_back(records);
      script.push_back(code_set(which, pos));
      records++;
    end

    // with DEPTH at 2 positions, the window sums to exactly WINDOW (base + 2), its oldest entry being base
    for (int round = 0; round < 2; round++) begin
      for (int m = 0; m < 64; m++) base[m] = 2 + (m * 5 + round * 3) % 6;
      for (int k = 0; k < 2 * WINDOW; k++) begin
        for (int m = 0; m < 64; m++) begin
          if (k < WINDOW) pos[m] = 3 + (m * 7 + k * 5 + round) % 9;
          else if (k == WINDOW) pos[m] = base[m];
          else pos[m] = base[m] + 2 + steps[(k - WINDOW - 1 + m) % (WINDOW - 1)];
        end
        script.push_back(code_set('1, pos));
        records++;
      end

      // exactly DEPTH below the mean is no droop
      checked.push_back(records);
      script.push_back(code_set('1, base));
      records++;

      // one position lower is a droop, one monitor of each core at a time
      for (int i = 0; i < 8; i++) begin
        for (int m = 0; m < 64; m++) begin
          pos[m] = base[m] - 1;
          which[m] = m % 8 == i;
        end
        checked.push_back(records);
        script.push_back(code_set(which, pos));
        records++;
      end
    end
    while (!(script.size() == 0)) begin
      @(negedge mclk);
    end
    mclk_cycles(20);
    ring_write(A_TRACE_CMD, 2);
    ring_read_check(A_TRACE_STATUS);
    foreach (checked[i]) ring_read_check(A_TRACE_RECORD + 2 * checked[i] + 1);
  endtask

  task automatic run_droop();
    standard_throttle();
    ring_write(A_DROOP_DEPTH, 'h20);
    ring_write(A_LOOP_TARGET, 100);
    ring_write(A_LOOP_GAIN, 'h11);
    ring_write(A_LOOP_VBASE, 'h80);
    ring_write(A_LOOP_VMAX, 'hff);
    ring_write(A_LOOP_CTRL, 'h0701);
    traffic_defaults();
    droop_windows();

    // many monitors with short drops
    ring_write(A_TRACE_MASK, 'h1);
    ring_write(A_TRACE_POST, 40);
    ring_write(A_TRACE_RATE, 1);
    ring_write(A_TRACE_CMD, 1);
    core_on = 'hff;
    pos_spread = 1;
    valid_pct = 70;
    droop_pct = 20;
    for (int c = 0; c < 8; c++) core_pos[c] = 9;
    mclk_cycles(2000);
    traffic_off();
    mclk_cycles(200);
    ring_write(A_TRACE_CMD, 2);
    trace_readout(24);
    ring_write(A_LOOP_CTRL, 0);
  endtask

  task automatic run_hist();
    standard_throttle();
    ring_write(A_HIST_BASE, 'h3e0);
    ring_write(A_HIST_SHIFT, 3);
    ring_read_check(A_HIST_BIN + 64 * 4 + 6);
    ring_write(A_HIST_CLEAR, 'hff);
    ring_write(A_HIST_RUN, 'hff);
    traffic_defaults();

    // single codes, alternate cycles and back-to-back same bin
    for (int n = 0; n < 16; n++) begin
      script.push_back(single_code(8 * (n % 8) + n % 5, n % 13, 0));
      for (int g = 0; g < n % 4; g++) script.push_back(empty_sample());
    end
    mclk_cycles(100);
    cycle_period = 2;
    core_on = 'hff;
    pos_spread = 5;
    for (int c = 0; c < 8; c++) core_pos[c] = 6;
    mclk_cycles(500);
    cycle_period = 1;
    pos_spread = 0;
    phase_random = 0;
    for (int c = 0; c < 8; c++) core_pos[c] = 2 + c;
    mclk_cycles(500);
    pos_spread = 6;
    phase_random = 1;
    mclk_cycles(800);
    traffic_off();
    mclk_cycles(20);

    // refused while running
    ring_read_check(A_HIST_BIN + 64 * 3 + 4);
    ring_write(A_HIST_CLEAR, 'h0c);
    ring_write(A_HIST_RUN, 'h08);
    ring_write(A_HIST_CLEAR, 'h0c);
    ring_read_check(A_HIST_BIN + 64 * 3 + 4);
    ring_write(A_HIST_RUN, 'h00);

    // every bin of two banks, every counted bin and some empty ones of the others
    wait_model();
    for (int c = 0; c < 8; c++) begin
      int empty;
      empty = 0;
      for (int b = 0; b < 32; b++) begin
        if (c == 0 || c == 7 || model.counts[c][b] != 0 || (empty < 4 && b % 7 == c % 7)) begin
          if (model.counts[c][b] == 0) empty++;
          ring_read_check(A_HIST_BIN + 64 * c + 2 * b);
        end
      end
      ring_read_check(A_HIST_BIN + 64 * c + 2 * (c * 3 % 32) + 1);
    end

    // clear and count again
    ring_write(A_HIST_CLEAR, 'h0c);
    for (int b = 0; b < 32; b += 8) ring_read_check(A_HIST_BIN + 64 * 2 + 2 * b);
    ring_write(A_HIST_SHIFT, 0);
    ring_write(A_HIST_BASE, 'h10);
    ring_write(A_HIST_RUN, 'h0c);
    core_on = 'h0c;
    mclk_cycles(300);
    traffic_off();
    mclk_cycles(20);
    ring_write(A_HIST_RUN, 0);
    for (int b = 0; b < 32; b += 3) ring_read_check(A_HIST_BIN + 64 * 3 + 2 * b);
  endtask

  task automatic run_trace();
    standard_throttle();
    traffic_defaults();

    // slack below level, gaps pause the post count, readout refused while armed
    ring_write(A_TRACE_MASK, 'h2);
    ring_write(A_TRACE_LEVEL, 40);
    ring_write(A_TRACE_RATE, 1);
    ring_write(A_TRACE_POST, 10);
    ring_write(A_TRACE_CMD, 1);
    core_on = 'h30;
    pos_spread = 1;
    valid_pct = 50;
    for (int c = 0; c < 8; c++) core_pos[c] = 9;
    mclk_cycles(300);
    traffic_off();
    ring_read_check(A_TRACE_RECORD + 2);
    ring_read_check(A_TRACE_STATUS);
    script.push_back(single_code(41, 2, 0));
    for (int n = 0; n < 6; n++) begin
      script.push_back(single_code(42, 9, 1));
      for (int g = 0; g < 30; g++) script.push_back(empty_sample());
    end
    mclk_cycles(300);
    ring_read_check(A_TRACE_STATUS);
    for (int n = 0; n < 16; n++) script.push_back(single_code(43, 9, 0));
    mclk_cycles(100);
    trace_readout(16);

    // level change trigger
    ring_write(A_TRACE_MASK, 'h4);
    ring_write(A_TRACE_RATE, 0);
    ring_write(A_TRACE_POST, 5);
    ring_write(A_TRACE_CMD, 1);
    for (int n = 0; n < 8; n++) script.push_back(single_code(60, 12, 0));
    script.push_back(single_code(60, 7, 0));
    for (int n = 0; n < 8; n++) script.push_back(single_code(58, 12, 0));
    mclk_cycles(60);
    trace_readout(8);

    // droop trigger
    ring_write(A_TRACE_MASK, 'h1);
    ring_write(A_TRACE_POST, 3);
    ring_write(A_TRACE_CMD, 1);
    for (int n = 0; n < 20; n++) script.push_back(single_code(30, 11, 0));
    script.push_back(single_code(30, 5, 0));
    for (int n = 0; n < 6; n++) script.push_back(single_code(30, 11, 0));
    mclk_cycles(80);
    trace_readout(6);

    // command trigger, then stop while the cores sleep
    ring_write(A_TRACE_MASK, 'h0);
    ring_write(A_TRACE_POST, 500);
    ring_write(A_TRACE_RATE, 2);
    ring_write(A_TRACE_CMD, 1);
    ring_write(A_TRACE_CMD, 4);
    core_on = 'hff;
    valid_pct = 30;
    mclk_cycles(700);
    traffic_off();
    mclk_cycles(20);
    ring_read_check(A_TRACE_STATUS);
    ring_read_check(A_TRACE_RECORD + 9);
    ring_write(A_TRACE_CMD, 2);
    trace_readout(10);

    // several bits at once, a post count of 0, wrap of the pointer
    ring_write(A_TRACE_POST, 1);
    ring_write(A_TRACE_CMD, 7);
    ring_read_check(A_TRACE_STATUS);
    ring_write(A_TRACE_POST, 0);
    ring_write(A_TRACE_CMD, 5);
    ring_read_check(A_TRACE_STATUS);

    // a sample trigger with a post count of 0, recorded because the rate selects it
    ring_write(A_TRACE_MASK, 'h2);
    ring_write(A_TRACE_CMD, 1);
    for (int n = 0; n < 7; n++) script.push_back(single_code(20, (n == 3) ? 1 : 9, 0));
    mclk_cycles(40);
    ring_read_check(A_TRACE_STATUS);
    trace_readout(2);
    ring_write(A_TRACE_MASK, 0);
    ring_write(A_TRACE_RATE, 0);
    ring_write(A_TRACE_CMD, 1);
    core_on = 'hff;
    valid_pct = 100;
    mclk_cycles(560);
    traffic_off();
    mclk_cycles(20);
    ring_write(A_TRACE_CMD, 2);
    trace_readout(6);
  endtask

  task automatic run_loop();
    standard_throttle();
    ring_write(A_LOOP_TARGET, 96);
    ring_write(A_LOOP_GAIN, 'h23);
    ring_write(A_LOOP_VBASE, 'h88);
    ring_write(A_LOOP_VMIN, 'h50);
    ring_write(A_LOOP_VMAX, 'hc0);
    ring_write(A_LOOP_CTRL, 'h0601);
    traffic_defaults();
    core_on = 'hff;
    walk = 1;
    pos_spread = 2;
    valid_pct = 60;
    mclk_cycles(3000);

    // idle for several periods: no request, integral held
    traffic_off();
    mclk_cycles(600);
    ring_read_check(A_LOOP_STATUS);
    mclk_cycles(600);
    ring_read_check(A_LOOP_STATUS);

    // slow ready: requests stay outstanding and periods are dropped
    ready_mode = 2;
    ready_hold = 300;
    core_on = 'hff;
    mclk_cycles(3000);
    traffic_off();
    ready_mode = 0;
    mclk_cycles(200);

    // mid-period droop with a long period
    ring_write(A_LOOP_CTRL, 'h0a01);
    traffic_defaults();
    core_on = 'h01;
    valid_pct = 100;
    core_pos[0] = 11;
    pos_spread = 0;
    mclk_cycles(1500);
    for (int c = 0; c < 8; c++) core_pos[c] = 2;
    mclk_cycles(5);
    for (int c = 0; c < 8; c++) core_pos[c] = 11;
    mclk_cycles(2000);
    traffic_off();
    mclk_cycles(1200);
    ring_read_check(A_LOOP_STATUS);

    // period exponents below 4 and above 20
    ring_write(A_LOOP_CTRL, 'h0101);
    core_on = 'hff;
    valid_pct = 30;
    pos_spread = 3;
    mclk_cycles(600);
    traffic_off();
    ring_write(A_LOOP_CTRL, 'h1f01);
    core_on = 'hff;
    mclk_cycles(300);
    traffic_off();
    mclk_cycles(100);
    ring_read_check(A_LOOP_STATUS);
    ring_write(A_LOOP_CTRL, 0);
    ring_read_check(A_LOOP_STATUS);

    // integral saturated both ways, the code clamped at VMAX and VMIN
    ring_write(A_LOOP_TARGET, 'h1ff);
    ring_write(A_LOOP_GAIN, 'hf0);
    ring_write(A_LOOP_VMAX, 'hb0);
    for (int direction = 0; direction < 2; direction++) begin
      if (direction == 1) ring_write(A_LOOP_TARGET, 'h200);
      ring_write(A_LOOP_CTRL, 'h0401);
      traffic_defaults();
      core_on = 'hff;
      pos_spread = 0;
      for (int c = 0; c < 8; c++) core_pos[c] = direction == 0 ? 0 : 12;
      mclk_cycles(300);
      traffic_off();
      mclk_cycles(40);
      ring_read_check(A_LOOP_STATUS);
      ring_write(A_LOOP_CTRL, 0);
    end
  endtask

  task automatic reset_traffic();
    traffic_defaults();
    core_on = 'hff;
    pos_spread = 3;
    valid_pct = 50;
    for (int c = 0; c < 8; c++) core_pos[c] = 5 + c % 4;
  endtask

  task automatic reset_setup();
    standard_throttle();
    cal_band_setup(0, 'h40, 'hc0, 1);
    ring_write(A_LOOP_TARGET, 120);
    ring_write(A_LOOP_GAIN, 'h11);
    ring_write(A_LOOP_VBASE, 'h80);
    ring_write(A_LOOP_CTRL, 'h0501);
    send_volt('h66);
    mclk_cycles(200);
  endtask

  task automatic run_reset_mclk();
    longint data;
    int status;
    reset_setup();
    reset_traffic();
    mclk_cycles(500);

    // reset in mid-traffic with a ring access and a request in flight
    ready_mode = 1;
    mclk_cycles(200);
    fork
      ring_read(A_THR_UP1, data, status);
    join_none

    // the reset reaches the ring side while the read waits for mclk
    while (!(ring_send_bytes.size() == 2)) begin
      @(negedge ring_clk);
      #1;
    end
    assert_mclk_reset();
    mclk_cycles(60);
    ring_read(A_ID, data, status);

    // a ring read timed to reach mclk as its logic leaves reset
    #115;
    fork
      ring_read_check(A_ID);
    join_none
    #36;
    @(negedge mclk);
    ready_mode = 0;
    release_mclk_reset();

    // codes from the first cycle after the reset ends
    while (!(mcycle >= mclk_rise_m + 44)) begin
      @(posedge mclk);
    end
    mclk_cycles(400);
    traffic_off();
    mclk_cycles(20);
    ring_read_check(A_STATUS);
    ring_read_check(A_CAL_STATUS);
    ring_read_check(A_THR_UP1);
    for (int i = 0; i < 128; i += 5) ring_read_check(A_THRESHOLD + i);
    standard_throttle();
    reset_traffic();
    mclk_cycles(300);
    traffic_off();
    send_volt('h72);
    mclk_cycles(200);
    ring_read_check(A_STATUS);
    ring_read_check(A_LOOP_STATUS);
  endtask

  task automatic run_reset_pmc();
    reset_setup();
    reset_traffic();
    ready_mode = 1;
    mclk_cycles(400);
    @(posedge pmc_clk);
    #0.4;
    assert_pmc_reset();
    #3;
    volt_queue.push_back('h74);
    #130;
    @(negedge pmc_clk);
    ready_mode = 0;
    release_pmc_reset();
    mclk_cycles(100);
    if (volt_queue.size() != 0 || last_volt_p > pmc_rise_p + 10) begin
      fail($sformatf("reset_pmc: the voltage code offered across the reset was taken at pmc edge %0d, the reset ended at %0d",
                     last_volt_p, pmc_rise_p + 6));
    end else begin
      $display("note: voltage code offered across the pmc reset taken at pmc edge %0d, %0d edges after the input rose",
               last_volt_p, last_volt_p - pmc_rise_p);
    end
    mclk_cycles(1400);
    traffic_off();
    mclk_cycles(300);
    ring_read_check(A_STATUS);
    ring_read_check(A_LOOP_STATUS);
    for (int i = 0; i < 128; i += 7) ring_read_check(A_THRESHOLD + i);
    if (volt_transfers < 2) begin
      fail("reset_pmc: the voltage code offered across the reset was never taken");
    end
  endtask

  // ring_rst_n falls in the cycle before an answer leaves and in each earlier one back to the request's last byte,
  // so that the ring logic's own reset lands before, at and after the answer (a clear is the slower access)
  task automatic reset_at_answer();
    logic [7:0] bytes[7];
    ring_request_t request;
    int addr;
    int offsets[$];
    int offset;
    int retries;
    bit confirmed;
    bit passed;
    int requests_before;
    longint delay;
    longint request_m;
    longint fall_at;
    logic [1:0] out_valid;
    logic [7:0] out_data[2];
    int status;
    longint rdata;
    int value;

    confirmed = 0;
    value = 'h30;
    for (int target = 0; target < 2; target++) begin
      addr = (target == 0) ? A_CAL_GUARD : A_HIST_CLEAR;
      offsets = '{1};
      retries = 0;
      while (offsets.size() > 0) begin
        offset = offsets.pop_front();
        value++;

        // cycles from the last request byte to the first answer byte, from a like access
        ring_write(addr, (target == 0) ? value ^ 'hff : 'h0f);
        delay = response_first_r - 1 - node_request_r;
        if (offset == 1 && retries == 0) begin
          for (int k = 2; k <= delay; k++) offsets.push_back(k);
        end
        if (offset > delay) continue;

        // a write passed to mclk completes there and its answer is lost
        packet_bytes(1, addr, (target == 0) ? value : 'h0f, bytes);
        requests_before = node_requests;
        for (int i = 0; i < 7; i++) ring_send_bytes.push_back({1'b1, bytes[i]});
        ring_send_bytes.push_back(9'h000);
        wait (node_requests != requests_before);
        request_m = node_request_m;
        fall_at = node_request_r + delay - offset;

        // a reset in the cycle after the last byte may come before the access has passed to mclk, which the
        // interface leaves open, so that write may be dropped
        passed = fall_at > node_request_r;
        if (passed) post_write(addr, (target == 0) ? value : 'h0f, request_m, request_m + 120);
        while (rcycle < fall_at) begin
          @(posedge ring_clk);
          #1.2;
        end
        assert_ring_reset();
        for (int i = 0; i < 2; i++) begin
          @(negedge ring_clk);
          out_valid[i] = ring_out_valid;
          out_data[i] = ring_out_data;
        end

        // the answer's header may still leave when the reset falls in its last cycle
        if (offset == 1) begin
          if (out_valid === 2'b10 && out_data[1] === 8'h02) begin
            confirmed = 1;
          end else if (retries < 3) begin
            retries++;
            offsets.push_back(1);
          end
        end
        #120;
        @(negedge ring_clk);
        release_ring_reset();

        // first byte taken at the first edge out of reset
        do begin
          @(posedge ring_clk);
          #1;
        end while (rcycle < ring_rise_r + 4);
        request.op = 0;
        request.addr = A_ID;
        request.data = 0;
        packet_bytes(0, request.addr, read_filler(request.addr), bytes);
        ring_push(bytes, 7);
        if (node_request_r != ring_rise_r + 11) begin
          fail($sformatf("bench: the access after the ring reset ended at ring edge %0d, not %0d",
                         node_request_r, ring_rise_r + 11));
        end
        ring_answer(request, node_request_m, node_request_r, 1, status, rdata);
        if (status != 0) begin
          fail($sformatf("ring: access in the first cycle after a ring reset answered status %0d", status));
        end

        // the model takes whichever outcome the open case had
        if (target == 0 && passed) begin
          ring_read_check(A_CAL_GUARD);
        end else if (target == 0) begin
          request.addr = A_CAL_GUARD;
          packet_bytes(0, request.addr, read_filler(request.addr), bytes);
          ring_push(bytes, 7);
          ring_answer(request, node_request_m, node_request_r, 0, status, rdata);
          $display("note: a write of CAL_GUARD whose last byte came in the cycle before ring_rst_n fell was %s",
                   (rdata == value) ? "done" : "dropped");
          if (status != 0 || (rdata != value && rdata != (value ^ 'hff))) begin
            fail($sformatf("ring: CAL_GUARD reads 0x%0h (status %0d) after a write of 0x%0h met by a ring reset",
                           rdata, status, value));
          end
          if (rdata == value) post_write(A_CAL_GUARD, value, mcycle, mcycle + 1);
        end
        repeat (30) @(negedge ring_clk);
        if (responses.size() != 0) begin
          fail($sformatf("ring: an answer came after those to the accesses that followed a ring reset at ring edge %0d",
                         fall_at));
          responses.delete();
          response_times.delete();
        end
      end
    end
    if (!confirmed) begin
      fail("bench: ring_rst_n never fell in the last cycle before an answer");
    end
  endtask

  task automatic run_reset_ring();
    logic [7:0] bytes[7];
    standard_throttle();
    reset_traffic();
    mclk_cycles(300);

    // a write already passed to mclk completes there, its response is lost
    packet_bytes(1, A_CAL_GUARD, 7, bytes);
    ring_push(bytes, 7);
    post_write(A_CAL_GUARD, 7, node_request_m, node_request_m + 120);
    @(posedge ring_clk);
    #1.2;
    assert_ring_reset();
    packet_bytes(0, A_ID, 0, bytes);
    ring_push(bytes, 7);
    #120;
    @(negedge ring_clk);
    release_ring_reset();
    responses.delete();
    response_times.delete();

    // access in the first cycle after the ring logic leaves reset
    while (!(rcycle >= ring_rise_r + 4)) begin
      @(negedge ring_clk);
    end
    ring_read_check(A_CAL_GUARD);
    ring_read_check(A_ID);
    mclk_cycles(500);
    traffic_off();
    mclk_cycles(50);
    reset_at_answer();

    // scan_mode set, reset in the middle of a forwarded packet
    scan_mode = 1'b1;
    packet_bytes('h21, 'h0123, 'h89ab_cdef, bytes);
    for (int i = 0; i < 7; i++) ring_send_bytes.push_back({1'b1, bytes[i]});
    ring_send_bytes.push_back(9'h000);
    while (!(ring_send_bytes.size() <= 4)) begin
      @(negedge ring_clk);
      #1;
    end
    @(posedge ring_clk);
    #1.2;
    if (ring_out_valid !== 1'b1) fail("scan reset: no byte was being forwarded when ring_rst_n fell");
    scan_reset_check = 1;
    assert_ring_reset();
    #120;
    @(negedge ring_clk);
    release_ring_reset();
    repeat (10) @(negedge ring_clk);
    scan_mode = 1'b0;
    scan_reset_check = 0;
    if (scan_checks == 0) fail("scan reset: ring_out_valid was not checked after the reset");
    responses.delete();
    response_times.delete();
    ring_read_check(A_ID);
  endtask

  // a packet that goes on past seven bytes still ends only where the valid falls
  task automatic long_packets();
    logic [7:0] bytes[7];
    logic [7:0] inner[7];
    int forwarded_before;
    int responses_before;
    int out_before;
    int length;

    // forwarded whole, with a request for this node inside
    packet_bytes('h01, A_THR_UP2, 'h0000_0077, inner);
    for (int n = 0; n < 3; n++) begin
      forwarded_before = forwarded_total;
      responses_before = responses_total;
      case (n)
        0: packet_bytes('h21, A_THR_UP1, 'h0000_0123, bytes);
        1: packet_bytes('h02, A_THR_UP1, 'h0000_0456, bytes);
        default: packet_bytes('h13, A_THR_UP1, 'h0000_0789, bytes);
      endcase
      for (int i = 0; i < 7; i++) ring_tail.push_back(inner[i]);
      for (int i = 0; i < n; i++) ring_tail.push_back(8'h5a ^ 8'(i));
      length = 14 + n;
      ring_push(bytes, 7);
      repeat (60) @(negedge ring_clk);
      if (forwarded_total - forwarded_before != length) begin
        fail($sformatf("ring: %0d of the %0d bytes of a long packet with header 0x%02h forwarded",
                       forwarded_total - forwarded_before, length, bytes[0]));
      end
      if (responses_total != responses_before) begin
        fail($sformatf("ring: a request inside a forwarded packet of %0d bytes was answered", length));
        responses.delete();
        response_times.delete();
      end
    end
    ring_read_check(A_THR_UP2);

    // taken from the first seven bytes, the rest neither forwarded nor a new packet
    out_before = out_bytes_total;
    for (int i = 0; i < 20; i++) ring_tail.push_back(8'(8'h96 + 13 * i));
    ring_write(A_THR_UP2, 'h0000_0155);
    if (response_first_r <= ring_in_last_r + 1) begin
      fail($sformatf("ring: the response to a 27-byte write began at ring edge %0d, before its last byte (edge %0d) had passed",
                     response_first_r, ring_in_last_r));
    end
    packet_bytes('h01, A_THR_UP3, 'h0000_0099, inner);
    for (int i = 0; i < 7; i++) ring_tail.push_back(inner[i]);
    ring_tail.push_back(8'h00);
    ring_read_check(A_ID);
    repeat (60) @(negedge ring_clk);
    if (responses.size() != 0) begin
      fail($sformatf("ring: %0d responses more than requests after a 15-byte read carrying a write", responses.size()));
      responses.delete();
      response_times.delete();
    end
    if (out_bytes_total - out_before != 14) begin
      fail($sformatf("ring: %0d bytes left the node for two long packets addressed to it, not the 14 of their responses",
                     out_bytes_total - out_before));
    end
    ring_read_check(A_THR_UP2);
    ring_read_check(A_THR_UP3);
  endtask

  task automatic run_ring();
    logic [7:0] bytes[7];
    int writable[$];
    int status;
    longint data;
    int responses_before;
    longint start_m;

    // reads of read-only registers and bad addresses
    ring_read_check(A_ID);
    ring_read_check(A_STATUS);
    ring_read_check(A_CAL_STATUS);
    ring_read_check(A_TRACE_STATUS);
    ring_read_check(A_LOOP_STATUS);
    ring_read_check(A_THRESHOLD + 77);
    ring_read_check('h0003);
    ring_read_check('h0063);
    ring_read_check('h0080);
    ring_read_check('h5000);
    ring_read_check('hffff);
    ring_write(A_ID, 1);
    ring_write(A_STATUS, 1);
    ring_write(A_THRESHOLD + 3, 1);
    ring_write(A_HIST_BIN + 5, 1);
    ring_write('h0017, 1);

    // register read back with unused bits
    ring_write(A_THR_UP1, 'hffff_f123);
    ring_read_check(A_THR_UP1);
    ring_write(A_LOOP_CTRL, 'hffff_fffe);
    ring_read_check(A_LOOP_CTRL);
    ring_write(A_LOOP_CTRL, 0);
    ring_write(A_CAL_VLOW + 4 * 3 + 2, 'h1234_5678);
    ring_read_check(A_CAL_VLOW + 4 * 3 + 2);
    ring_write(A_CAL_SRAM + 200, 'hdead_beef);
    ring_read_check(A_CAL_SRAM + 200);
    for (int a = 'h10; a <= 'h16; a++) ring_read_check(a);
    ring_read_check(A_TRACE_POST);
    ring_read_check(A_LOOP_VMAX);
    ring_read_check(A_HIST_CLEAR);
    ring_read_check(A_TRACE_CMD);

    // every writable register read twice after a write, the reads carrying data bytes
    writable = '{'h10, 'h11, 'h12, 'h13, 'h14, 'h15, 'h16, 'h20, 'h30, 'h31, 'h32, 'h41, 'h42, 'h43, 'h44, 'h51,
                 'h71, 'h72, 'h73, 'h74, 'h75};
    for (int b = 0; b < 4; b++) begin
      for (int field = 0; field < 3; field++) writable.push_back(A_CAL_VLOW + 4 * b + field);
    end
    foreach (writable[i]) ring_write(writable[i], ~read_filler(writable[i]) & 'hffff_ffff);
    for (int pass = 0; pass < 2; pass++) begin
      foreach (writable[i]) ring_read_check(writable[i]);
    end
    ring_write(A_HIST_RUN, 0);

    // forwarding with hop counts
    for (int hop = 1; hop < 16; hop += 3) begin
      packet_bytes((hop << 4) | (hop % 2), 'h1234 + hop, 'h0102_0304 * hop, bytes);
      ring_push(bytes, 7);
    end
    packet_bytes('h02 | (2 << 2), 'h0042, 'hcafe_f00d, bytes);
    ring_push(bytes, 7);
    packet_bytes('h53, 'h0001, 'h1111_2222, bytes);
    ring_push(bytes, 7);
    packet_bytes('h03, 'h0001, 'h1111_2222, bytes);
    ring_push(bytes, 7);

    // packets cut short
    packet_bytes('h31, 'h0010, 'h0000_0001, bytes);
    ring_push(bytes, 4);
    packet_bytes('h01, A_THR_UP2, 'h0000_0055, bytes);
    ring_push(bytes, 5);
    mclk_cycles(200);
    if (responses.size() != 0) begin
      fail("ring: a packet cut short was answered");
      responses.delete();
      response_times.delete();
    end
    ring_read_check(A_THR_UP2);
    long_packets();

    // a second request while one is pending is dropped
    responses_before = responses_total;
    start_m = mcycle;
    packet_bytes('h01, A_THR_UP3, 'h0000_0011, bytes);
    for (int i = 0; i < 7; i++) ring_send_bytes.push_back({1'b1, bytes[i]});
    ring_send_bytes.push_back(9'h000);
    packet_bytes('h01, A_THR_UP3, 'h0000_0022, bytes);
    for (int i = 0; i < 7; i++) ring_send_bytes.push_back({1'b1, bytes[i]});
    while (!(ring_send_bytes.size() == 8)) begin
      @(negedge ring_clk);
    end
    @(negedge ring_clk);
    post_write(A_THR_UP3, 'h11, node_request_m, node_request_m + 300);
    while (!(ring_send_bytes.size() == 0)) begin
      @(negedge ring_clk);
    end
    repeat (150) @(negedge ring_clk);
    if (responses_total - responses_before != 1) begin
      fail($sformatf("ring: %0d responses to a request and a second one sent while it was pending", responses_total - responses_before));
    end
    responses.delete();
    response_times.delete();
    ring_read_check(A_THR_UP3);

    // a response waits for a packet being forwarded
    packet_bytes('h00, A_ID, 0, bytes);
    for (int i = 0; i < 7; i++) ring_send_bytes.push_back({1'b1, bytes[i]});
    ring_send_bytes.push_back(9'h000);
    packet_bytes('h12, 'h0100, 'h55, bytes);
    for (int i = 0; i < 7; i++) ring_send_bytes.push_back({1'b1, bytes[i]});
    while (!(ring_send_bytes.size() == 0)) begin
      @(negedge ring_clk);
    end
    repeat (100) @(negedge ring_clk);
    if (responses.size() != 1) begin
      fail($sformatf("ring: %0d responses to one read among forwarded packets", responses.size()));
    end else if (responses[0][31:0] != 32'h4156_5331) begin
      fail("ring: wrong ID in a response sent among forwarded packets");
    end
    responses.delete();
    response_times.delete();
    if (forwarded_total == 0) fail("ring: nothing was forwarded");
  endtask

  // watchdog
  initial begin
    #2_000_000;
    fail("watchdog: the run did not end in 2 ms");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    longint dummy;
    int dummy_status;
    bench_errors = 0;
    finishing = 0;
    mcycle = 0;
    pcycle = 0;
    rcycle = 0;
    mclk_fall_m = 0;
    mclk_rise_m = -1;
    mclk_fall_p = 0;
    mclk_fall_r = 0;
    ring_tickets = 0;
    pmc_fall_p = 0;
    pmc_rise_p = -1;
    ring_fall_r = 0;
    ring_rise_r = -1;
    blank_from = -1;
    blank_to = -1;
    workload_window = 0;
    ready_mode = 0;
    ready_hold = 0;
    request_active = 0;
    volt_transfers = 0;
    request_transfers = 0;
    closed_checks = 0;
    responses_total = 0;
    forwarded_total = 0;
    out_bytes_total = 0;
    response_count = 0;
    ring_in_index = 0;
    forward_expected = 0;
    previous_out_valid = 0;
    node_requests = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    model = new(test_name);
    model.in_reset = 1;
    model.reset_fall = 0;
    traffic_defaults();
    mon_code = '0;
    mon_valid = '0;
    mon_edge = '0;
    pmc_req_ready = 1'b1;
    pmc_volt_valid = 1'b0;
    pmc_volt_code = 8'h00;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    mclk_rst_n = 1'b0;
    pmc_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_mode = 1'b0;
    scan_reset_check = 0;
    scan_checks = 0;

    // all domains leave reset
    #120;
    mclk_rst_n = 1'b1;
    mclk_rise_m = mcycle;
    begin
      event_t value;
      value.kind = EV_MCLK_RISE;
      value.t_lo = mcycle;
      value.t_hi = mcycle;
      model.post(value);
    end
    #7.3;
    pmc_rst_n = 1'b1;
    pmc_rise_p = pcycle;
    #11.9;
    ring_rst_n = 1'b1;
    ring_rise_r = rcycle;
    while (!(mcycle > mclk_rise_m + 60 && rcycle > ring_rise_r + 6)) begin
      @(negedge ring_clk);
    end
    ring_read_check(A_ID);

    case (test_name)
      "workload": run_workload();
      "wake": run_wake();
      "recal": run_recal();
      "throttle": run_throttle();
      "droop": run_droop();
      "hist": run_hist();
      "trace": run_trace();
      "loop": run_loop();
      "reset_mclk": run_reset_mclk();
      "reset_pmc": run_reset_pmc();
      "reset_ring": run_reset_ring();
      "ring": run_ring();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // drain the model
    traffic_off();
    mclk_cycles(LAG + 60);
    wait_model();
    finishing = 1;
    if (model.events.size() != 0) begin
      mclk_cycles(200);
      model.advance(mcycle - 8);
    end
    foreach (model.candidates[i]) begin
      if (model.candidates[i].sent && !model.candidates[i].sent_optional &&
          model.processed - model.candidates[i].sent_at > REQUEST_LATENCY) begin
        fail("loop: a request of the model was never seen at the pmc port");
        break;
      end
    end
    $display("run %s: %0d mclk cycles, %0d ring responses, %0d voltage codes, %0d requests taken, %0d model errors, %0d bench errors",
             test_name, mcycle, responses_total, volt_transfers, request_transfers, model.errors, bench_errors);
    $display("port checks during resets: %0d clock edges", closed_checks);
    $display("compared: %0d core levels (%0d changes), %0d accesses, %0d trace records, %0d non-zero bins, %0d thresholds, %0d requests",
             model.level_checks, model.level_changes, model.reads_checked, model.records_checked, model.bins_checked,
             model.thresholds_checked, model.requests_matched);
    if (model.errors == 0 && bench_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
