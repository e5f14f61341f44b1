module calibration (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        change,
  input  logic [7:0]  volt_code,
  input  logic [1:0]  band,
  input  logic [31:0] vlow,
  input  logic [31:0] vhigh,
  input  logic [63:0] recip,
  input  logic [7:0]  guard,

  // ring access to the SRAM
  input  logic        acc_valid,
  input  logic        acc_write,
  input  logic [7:0]  acc_addr,
  input  logic [31:0] acc_wdata,
  output logic        acc_done,
  output logic        acc_refused,
  output logic [31:0] acc_rdata,

  // threshold writes
  output logic        thr_wr_en,
  output logic [5:0]  thr_wr_monitor,
  output logic [7:0]  thr_wr_rise,
  output logic [7:0]  thr_wr_fall,
  output logic        thr_write_soon,

  output logic        recal_active,
  output logic [7:0]  last_pass_cycles
);

  logic              active_q;
  logic [7:0]        pass_cycles_q;
  logic              pass_end;

  // fraction
  logic [1:0]        f_step_q;
  logic [7:0]        f_span_q;
  logic              f_low_q;
  logic              f_high_q;
  logic [15:0]       f_recip_q;
  logic [19:0]       f_scaled_q;
  logic              f_low2_q;
  logic              f_high2_q;
  logic [19:0]       f_product;
  logic [8:0]        f_q;

  // rolling pass
  logic [1:0]        band_q;
  logic [6:0]        remaining_q;
  logic [5:0]        monitor_q;
  logic              reading;
  logic              ram_enable;
  logic              ram_write;
  logic [7:0]        ram_addr;
  logic [31:0]       ram_rdata;

  logic              read_valid_q;
  logic [5:0]        read_monitor_q;
  logic              a_valid_q;
  logic [5:0]        a_monitor_q;
  logic [7:0]        a_low_rise_q;
  logic [7:0]        a_low_fall_q;
  logic signed [8:0] a_span_rise_q;
  logic signed [8:0] a_span_fall_q;
  logic              b_valid_q;
  logic [5:0]        b_monitor_q;
  logic [7:0]        b_low_rise_q;
  logic [7:0]        b_low_fall_q;
  logic signed [18:0] b_step_rise_q;
  logic signed [18:0] b_step_fall_q;

  logic              acc_go;

  function automatic logic [7:0] threshold(input logic [7:0] low, input logic signed [18:0] step,
                                           input logic [7:0] guard_band);
    logic signed [10:0] sum;
    sum = $signed({3'b000, low}) + 11'(step >>> 8) + $signed({3'b000, guard_band});
    if (sum < 0) begin
      return 8'd0;
    end
    if (sum > 11'sd255) begin
      return 8'd255;
    end
    return sum[7:0];
  endfunction

  // f in three steps from the change
  always_ff @(posedge clk) begin
    if (rst) begin
      f_step_q <= '0;
    end else begin
      f_step_q <= {f_step_q[0], change};
    end
  end

  // each stage of the pipeline has its own clock gate, so that it holds without a multiplexer
  logic change_clk;
  logic scale_clk;

  clock_gate u_change_gate (
    .clk         (clk),
    .enable      (change),
    .test_enable (scan_en),
    .gated_clk   (change_clk)
  );

  clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (f_step_q[0]),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge change_clk) begin
    f_span_q  <= volt_code - vlow[8*band +: 8];
    f_low_q   <= (volt_code <= vlow[8*band +: 8]);
    f_high_q  <= (volt_code >= vhigh[8*band +: 8]);
    f_recip_q <= recip[16*band +: 16];
  end

  always_ff @(posedge scale_clk) begin
    f_scaled_q <= f_product;
    f_low2_q   <= f_low_q;
    f_high2_q  <= f_high_q;
  end

  assign f_product = 20'(({16'd0, f_span_q} * {8'd0, f_recip_q}) >> 4);

  always_ff @(posedge clk) begin
    if (rst) begin
      f_q <= '0;
    end else if (f_step_q[1]) begin
      if (f_low2_q) begin
        f_q <= 9'd0;
      end else if (f_high2_q || f_scaled_q > 20'd256) begin
        f_q <= 9'd256;
      end else begin
        f_q <= f_scaled_q[8:0];
      end
    end
  end

  // a change restarts the count of 64 reads but not the monitor pointer, and reads
  // issued from the next edge on meet the new fraction at the multiply
  assign reading = remaining_q != 7'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      band_q      <= '0;
      remaining_q <= '0;
      monitor_q   <= '0;
    end else begin
      if (reading) begin
        monitor_q <= monitor_q + 6'd1;
      end
      if (change) begin
        band_q      <= band;
        remaining_q <= 7'd64;
      end else if (reading) begin
        remaining_q <= remaining_q - 7'd1;
      end
    end
  end

  // SRAM port, shared with the ring while no pass runs
  assign acc_go     = acc_valid & !recal_active;
  assign ram_enable = reading | acc_go;
  assign ram_write  = acc_go & acc_write;
  assign ram_addr   = acc_go ? acc_addr : {band_q, monitor_q};

  cal_ram u_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write_en   (ram_write),
    .addr       (ram_addr),
    .write_data (acc_wdata),
    .read_data  (ram_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_done    <= 1'b0;
      acc_refused <= 1'b0;
    end else begin
      acc_done    <= acc_valid;
      acc_refused <= acc_valid & recal_active;
    end
  end

  assign acc_rdata = ram_rdata;

  // multiply and write
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
      a_valid_q    <= 1'b0;
      b_valid_q    <= 1'b0;
      thr_wr_en    <= 1'b0;
    end else begin
      read_valid_q <= reading;
      a_valid_q    <= read_valid_q;
      b_valid_q    <= a_valid_q;
      thr_wr_en    <= b_valid_q;
    end
  end

  logic read_clk;
  logic a_clk;
  logic b_clk;
  logic write_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (reading),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  clock_gate u_a_gate (
    .clk         (clk),
    .enable      (read_valid_q),
    .test_enable (scan_en),
    .gated_clk   (a_clk)
  );

  clock_gate u_b_gate (
    .clk         (clk),
    .enable      (a_valid_q),
    .test_enable (scan_en),
    .gated_clk   (b_clk)
  );

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (b_valid_q),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge read_clk) begin
    read_monitor_q <= monitor_q;
  end

  always_ff @(posedge a_clk) begin
    a_monitor_q   <= read_monitor_q;
    a_low_rise_q  <= ram_rdata[7:0];
    a_low_fall_q  <= ram_rdata[15:8];
    a_span_rise_q <= $signed({1'b0, ram_rdata[23:16]}) - $signed({1'b0, ram_rdata[7:0]});
    a_span_fall_q <= $signed({1'b0, ram_rdata[31:24]}) - $signed({1'b0, ram_rdata[15:8]});
  end

  always_ff @(posedge b_clk) begin
    b_monitor_q   <= a_monitor_q;
    b_low_rise_q  <= a_low_rise_q;
    b_low_fall_q  <= a_low_fall_q;
    b_step_rise_q <= a_span_rise_q * $signed({1'b0, f_q});
    b_step_fall_q <= a_span_fall_q * $signed({1'b0, f_q});
  end

  always_ff @(posedge write_clk) begin
    thr_wr_monitor <= b_monitor_q;
    thr_wr_rise    <= threshold(b_low_rise_q, b_step_rise_q, guard);
    thr_wr_fall    <= threshold(b_low_fall_q, b_step_fall_q, guard);
  end

  assign thr_write_soon = b_valid_q;

  // the pass ends at the edge that writes its last threshold
  assign pass_end = thr_wr_en && !b_valid_q && !a_valid_q && !read_valid_q && !reading;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q         <= 1'b0;
      pass_cycles_q    <= '0;
      last_pass_cycles <= '0;
    end else begin
      if (change) begin
        active_q      <= 1'b1;
        pass_cycles_q <= 8'd1;
      end else if (active_q) begin
        pass_cycles_q <= pass_cycles_q + 8'd1;
        if (pass_end) begin
          active_q         <= 1'b0;
          last_pass_cycles <= pass_cycles_q + 8'd1;
        end
      end
    end
  end

  assign recal_active = change | active_q;

endmodule
