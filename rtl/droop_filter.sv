module droop_filter #(
  parameter int WINDOW = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [7:0]  sample_valid,
  input  logic [79:0] sample,
  input  logic [7:0]  depth,
  output logic        droop_q
);

  localparam int POINTER_WIDTH = $clog2(WINDOW);
  localparam int SUM_WIDTH     = 10 + $clog2(WINDOW);
  localparam int PRODUCT_WIDTH = 11 + $clog2(WINDOW);

  logic [9:0]                  window [8][WINDOW];
  logic [POINTER_WIDTH-1:0]    write_pointer [8];
  logic signed [SUM_WIDTH-1:0] sum [8];
  logic [7:0]                  droop_found;
  logic [7:0]                  full;
  logic [7:0]                  last_entry;
  logic signed [SUM_WIDTH-1:0] sum_next [8];

  for (genvar m = 0; m < 8; m++) begin : g_monitor
    logic signed [9:0]               value;
    logic signed [9:0]               oldest;
    logic signed [10:0]              lowered;
    logic signed [PRODUCT_WIDTH-1:0] scaled;

    assign value   = sample[10*m +: 10];
    assign oldest  = window[m][write_pointer[m]];
    assign last_entry[m] = write_pointer[m] == POINTER_WIDTH'(WINDOW - 1);

    // W (s + DEPTH) < S
    assign lowered        = 11'(value) + $signed({3'b000, depth});
    assign scaled         = PRODUCT_WIDTH'(lowered) * $signed(PRODUCT_WIDTH'(WINDOW));
    assign droop_found[m] = sample_valid[m] && full[m] && scaled < PRODUCT_WIDTH'(sum[m]);

    // running sum, the oldest sample leaves once the window is full
    assign sum_next[m] = sum[m] + SUM_WIDTH'(value) - (full[m] ? SUM_WIDTH'(oldest) : '0);
  end

  // one clock gate per entry, so an entry is clocked only when it is written
  for (genvar m = 0; m < 8; m++) begin : g_window
    for (genvar e = 0; e < WINDOW; e++) begin : g_entry
      logic       entry_clk;
      logic [9:0] entry_q_n;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (sample_valid[m] && write_pointer[m] == POINTER_WIDTH'(e)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      // the kit's flops give only an inverted output, so the entry keeps the
      // complement and loads straight from the slack register
      always_ff @(posedge entry_clk) begin
        entry_q_n <= ~sample[10*m +: 10];
      end

      assign window[m][e] = ~entry_q_n;
    end
  end

  // One clock gate per monitor for its pointer, fill bit and sum. The fill count only has to tell a
  // full window, so it is one bit that is set when the pointer first wraps. Each monitor's registers
  // are its own, because an array written under eight gated clocks would be read as a memory.
  for (genvar m = 0; m < 8; m++) begin : g_state
    logic                        state_clk;
    logic [POINTER_WIDTH-1:0]    pointer_q;
    logic                        full_q;
    logic signed [SUM_WIDTH-1:0] sum_q;

    clock_gate u_state_gate (
      .clk         (clk),
      .enable      (rst || sample_valid[m]),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    always_ff @(posedge state_clk) begin
      if (rst) begin
        pointer_q <= '0;
        full_q    <= 1'b0;
        sum_q     <= '0;
      end else begin
        sum_q <= sum_next[m];
        if (last_entry[m]) begin
          pointer_q <= '0;
          full_q    <= 1'b1;
        end else begin
          pointer_q <= pointer_q + 1'b1;
        end
      end
    end

    assign write_pointer[m] = pointer_q;
    assign full[m]          = full_q;
    assign sum[m]           = sum_q;
  end

  // edge 4
  always_ff @(posedge clk) begin
    if (rst) begin
      droop_q <= 1'b0;
    end else begin
      droop_q <= |droop_found;
    end
  end

endmodule
