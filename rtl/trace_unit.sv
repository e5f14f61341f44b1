module trace_unit (
  input  logic              clk,
  input  logic              rst,
  input  logic              cluster_valid,
  input  logic signed [9:0] cluster_slack,
  input  logic [5:0]        cluster_index,
  input  logic [7:0]        cluster_droop,
  input  logic [15:0]       level,
  input  logic              level_changed_q,
  input  logic [7:0]        rate,
  input  logic [2:0]        mask,
  input  logic signed [9:0] trig_level,
  input  logic [8:0]        post,
  input  logic              cmd_valid,
  input  logic [2:0]        cmd,
  input  logic              acc_valid,
  input  logic [9:0]        acc_addr,
  output logic              acc_done,
  output logic              acc_refused,
  output logic [31:0]       acc_rdata,
  output logic [31:0]       status,
  output logic              active
);

  localparam logic [1:0] IDLE      = 2'd0;
  localparam logic [1:0] ARMED     = 2'd1;
  localparam logic [1:0] TRIGGERED = 2'd2;
  localparam logic [1:0] STOPPED   = 2'd3;

  logic [1:0]  state_q;
  logic [8:0]  pointer_q;
  logic        wrapped_q;
  logic [22:0] sample_count_q;
  logic [7:0]  rate_count_q;
  logic [8:0]  post_count_q;
  logic [3:0]  trigger_cause_q;
  logic [1:0]  stop_cause_q;

  logic [1:0]  state_next;
  logic [8:0]  pointer_next;
  logic        wrapped_next;
  logic [22:0] sample_count_next;
  logic [7:0]  rate_count_next;
  logic [8:0]  post_count_next;
  logic [3:0]  trigger_cause_next;
  logic [1:0]  stop_cause_next;

  logic        recording;
  logic        record;
  logic [2:0]  condition;
  logic        triggered_now;
  logic [63:0] record_data;
  logic        read_access;
  logic        read_q;
  logic        read_odd_q;
  logic        half_q;
  logic        refused_q;
  logic [63:0] even_data;
  logic [63:0] odd_data;
  logic [63:0] read_word;

  assign active    = state_q == ARMED || state_q == TRIGGERED;
  assign recording = cluster_valid && active;
  assign record    = recording && rate_count_q == 8'd0;

  // trigger conditions: droop, slack below level, level change
  assign condition     = mask & {level_changed_q, cluster_slack < trig_level, |cluster_droop};
  assign triggered_now = recording && state_q == ARMED && condition != 3'b000;

  assign record_data = {sample_count_q, triggered_now, cluster_droop, level, cluster_index, cluster_slack};

  // sample first, then arm, trigger and stop commands in that order
  always_comb begin
    state_next         = state_q;
    pointer_next       = pointer_q;
    wrapped_next       = wrapped_q;
    sample_count_next  = sample_count_q;
    rate_count_next    = rate_count_q;
    post_count_next    = post_count_q;
    trigger_cause_next = trigger_cause_q;
    stop_cause_next    = stop_cause_q;

    if (recording) begin
      sample_count_next = sample_count_q + 23'd1;
      if (rate_count_q >= rate) begin
        rate_count_next = 8'd0;
      end else begin
        rate_count_next = rate_count_q + 8'd1;
      end
    end

    if (record) begin
      pointer_next = pointer_q + 9'd1;
      if (pointer_q == 9'd511) begin
        wrapped_next = 1'b1;
      end
      if (state_q == TRIGGERED) begin
        post_count_next = post_count_q - 9'd1;
        if (post_count_q == 9'd1) begin
          state_next      = STOPPED;
          stop_cause_next = 2'b01;
        end
      end
    end

    if (triggered_now) begin
      trigger_cause_next = {1'b0, condition};
      post_count_next    = post;
      if (post == 9'd0) begin
        state_next      = STOPPED;
        stop_cause_next = 2'b01;
      end else begin
        state_next = TRIGGERED;
      end
    end

    if (cmd_valid && cmd[0]) begin
      state_next         = ARMED;
      pointer_next       = '0;
      wrapped_next       = 1'b0;
      sample_count_next  = '0;
      rate_count_next    = '0;
      trigger_cause_next = '0;
      stop_cause_next    = '0;
    end

    if (cmd_valid && cmd[2] && state_next == ARMED) begin
      trigger_cause_next = 4'b1000;
      post_count_next    = post;
      if (post == 9'd0) begin
        state_next      = STOPPED;
        stop_cause_next = 2'b01;
      end else begin
        state_next = TRIGGERED;
      end
    end

    if (cmd_valid && cmd[1]) begin
      state_next      = STOPPED;
      stop_cause_next = stop_cause_next | 2'b10;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q         <= IDLE;
      pointer_q       <= '0;
      wrapped_q       <= 1'b0;
      sample_count_q  <= '0;
      rate_count_q    <= '0;
      post_count_q    <= '0;
      trigger_cause_q <= '0;
      stop_cause_q    <= '0;
    end else begin
      state_q         <= state_next;
      pointer_q       <= pointer_next;
      wrapped_q       <= wrapped_next;
      sample_count_q  <= sample_count_next;
      rate_count_q    <= rate_count_next;
      post_count_q    <= post_count_next;
      trigger_cause_q <= trigger_cause_next;
      stop_cause_q    <= stop_cause_next;
    end
  end

  // even records in u_ram_even, odd ones in u_ram_odd
  assign read_access = acc_valid && !active;

  trace_ram u_ram_even (
    .clk        (clk),
    .enable     ((record && !pointer_q[0]) || (read_access && !acc_addr[1])),
    .write_en   (record),
    .addr       (record ? pointer_q[8:1] : acc_addr[9:2]),
    .write_data (record_data),
    .read_data  (even_data)
  );

  trace_ram u_ram_odd (
    .clk        (clk),
    .enable     ((record && pointer_q[0]) || (read_access && acc_addr[1])),
    .write_en   (record),
    .addr       (record ? pointer_q[8:1] : acc_addr[9:2]),
    .write_data (record_data),
    .read_data  (odd_data)
  );

  // ring access
  always_ff @(posedge clk) begin
    read_odd_q <= acc_addr[1];
    half_q     <= acc_addr[0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q    <= 1'b0;
      refused_q <= 1'b0;
    end else begin
      read_q    <= read_access;
      refused_q <= acc_valid && active;
    end
  end

  assign read_word   = read_odd_q ? odd_data : even_data;
  assign acc_done    = read_q | refused_q;
  assign acc_refused = refused_q;
  assign acc_rdata   = half_q ? read_word[63:32] : read_word[31:0];

  assign status = {6'd0, wrapped_q, pointer_q, 6'd0, stop_cause_q, trigger_cause_q, 2'd0, state_q};

endmodule
