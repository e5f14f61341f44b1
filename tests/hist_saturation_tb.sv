`timescale 1ns/1ps
module hist_saturation_tb;

  localparam real PERIOD = 1.0;
  localparam logic [45:0] FULL = '1;
  localparam logic signed [9:0] BASE = -10'sd40;
  localparam logic [2:0] SHIFT = 3'd1;

  // bins under test
  localparam int BURST_BIN = 5;
  localparam int SPACED_BIN = 12;
  localparam int CARRY_BIN = 20;
  localparam int PLAIN_BIN = 27;

  logic clk;
  logic rst;
  logic core_valid;
  logic signed [9:0] core_slack;
  logic run;
  logic acc_valid;
  logic acc_clear;
  logic [5:0] acc_addr;
  logic acc_done;
  logic acc_refused;
  logic [31:0] acc_rdata;

  logic [45:0] expected [32];
  int errors;
  int checks;

  hist_bank dut (
    .clk         (clk),
    .rst         (rst),
    .core_valid  (core_valid),
    .core_slack  (core_slack),
    .run         (run),
    .base        (BASE),
    .shift       (SHIFT),
    .acc_valid   (acc_valid),
    .acc_clear   (acc_clear),
    .acc_addr    (acc_addr),
    .acc_done    (acc_done),
    .acc_refused (acc_refused),
    .acc_rdata   (acc_rdata)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  initial begin
    #(5000 * PERIOD);
    $display("hist_saturation: FAIL watchdog expired");
    $fatal(1);
  end

  function automatic logic signed [9:0] slack_of(int bin);
    return BASE + 10'(bin << SHIFT) + 10'sd1;
  endfunction

  task automatic fail(string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endtask

  // inputs change at the falling edge, outputs are sampled there too
  task automatic sample(int bin, int count, int gap);
    for (int n = 0; n < count; n++) begin
      core_valid = 1'b1;
      core_slack = slack_of(bin);
      @(negedge clk);
      core_valid = 1'b0;
      core_slack = '0;
      repeat (gap) @(negedge clk);
      expected[bin] = &expected[bin] ? expected[bin] : expected[bin] + 46'd1;
    end
  endtask

  task automatic access(logic clear, logic [5:0] addr, output logic refused, output logic [31:0] data);
    int cycles;
    acc_valid = 1'b1;
    acc_clear = clear;
    acc_addr  = addr;
    @(negedge clk);
    acc_valid = 1'b0;
    acc_clear = 1'b0;
    cycles = 1;
    while (!acc_done && cycles < 40) begin
      @(negedge clk);
      cycles++;
    end
    if (!acc_done) begin
      fail($sformatf("no answer to the access of address %0d", addr));
    end
    refused = acc_refused;
    data = acc_rdata;
    @(negedge clk);
  endtask

  task automatic read_bin(int bin, output logic [45:0] count);
    logic refused;
    logic [31:0] low;
    logic [31:0] high;
    access(1'b0, 6'(2 * bin), refused, low);
    if (refused) begin
      fail($sformatf("read of bin %0d refused while stopped", bin));
    end
    access(1'b0, 6'(2 * bin + 1), refused, high);
    if (refused) begin
      fail($sformatf("read of bin %0d refused while stopped", bin));
    end
    if (high[31:14] !== '0) begin
      fail($sformatf("bin %0d upper half has bits above 45 set: 0x%08h", bin, high));
    end
    count = {high[13:0], low};
  endtask

  task automatic check_bin(int bin, logic [45:0] want);
    logic [45:0] count;
    read_bin(bin, count);
    checks++;
    if (count !== want) begin
      fail($sformatf("bin %0d reads 0x%012h, expected 0x%012h", bin, count, want));
    end
  endtask

  task automatic check_all(string step);
    int earlier;
    earlier = errors;
    for (int bin = 0; bin < 32; bin++) begin
      check_bin(bin, expected[bin]);
    end
    $display("%s: %0d bins read, %0d wrong", step, 32, errors - earlier);
  endtask

  task automatic clear_bank();
    logic refused;
    logic [31:0] data;
    access(1'b1, '0, refused, data);
    if (refused) begin
      fail("clear refused while stopped");
    end
    foreach (expected[bin]) begin
      expected[bin] = '0;
    end
  endtask

  // run falls after the last sample, and its increment lands before the first read
  task automatic stop();
    run = 1'b0;
    repeat (3) @(negedge clk);
  endtask

  initial begin
    logic refused;
    logic [31:0] data;
    errors = 0;
    checks = 0;
    rst = 1'b1;
    run = 1'b0;
    core_valid = 1'b0;
    core_slack = '0;
    acc_valid = 1'b0;
    acc_clear = 1'b0;
    acc_addr = '0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    // counts are unknown until the first clear
    clear_bank();
    check_all("clear");

    // preload through the macro model, then read back through the port
    expected[BURST_BIN] = FULL - 46'd2;
    expected[SPACED_BIN] = FULL - 46'd2;
    expected[CARRY_BIN] = 46'hffff_fffe;
    foreach (expected[bin]) begin
      dut.u_ram.u_macro.mem[bin] = expected[bin];
    end
    check_all("preload");

    // two samples take 2^46 - 3 to exactly 2^46 - 1
    run = 1'b1;
    sample(BURST_BIN, 2, 0);
    sample(SPACED_BIN, 1, 2);
    sample(SPACED_BIN, 1, 2);
    sample(CARRY_BIN, 2, 0);
    sample(PLAIN_BIN, 1, 0);
    stop();
    if (expected[BURST_BIN] !== FULL || expected[SPACED_BIN] !== FULL) begin
      fail("expected counts of the saturating bins are not 2^46 - 1");
    end
    check_all("reach full");

    // further samples hold the count, back to back and spaced, beside other bins
    run = 1'b1;
    sample(BURST_BIN, 6, 0);
    for (int n = 0; n < 4; n++) begin
      sample(SPACED_BIN, 1, 3);
      sample(CARRY_BIN, 1, 0);
      sample(BURST_BIN, 1, 0);
      sample(PLAIN_BIN, 1, 1);
    end
    sample(SPACED_BIN, 3, 0);
    sample(PLAIN_BIN, 2, 0);
    stop();
    if (expected[CARRY_BIN] !== 46'h1_0000_0004 || expected[PLAIN_BIN] !== 46'd7) begin
      fail("expected counts of the unsaturated bins are wrong");
    end
    check_all("hold full");

    // a running bank refuses reads and clears and keeps its counts
    run = 1'b1;
    @(negedge clk);
    access(1'b0, 6'(2 * BURST_BIN), refused, data);
    if (!refused) begin
      fail("read while running was not refused");
    end
    access(1'b1, '0, refused, data);
    if (!refused) begin
      fail("clear while running was not refused");
    end
    stop();
    check_all("refused");

    // a saturated count clears to zero and counts again
    clear_bank();
    run = 1'b1;
    sample(BURST_BIN, 3, 0);
    stop();
    check_all("clear and count");

    if (errors == 0) begin
      $display("hist_saturation: PASS %0d bin reads, 2^46 - 3 plus samples holds at 2^46 - 1", checks);
      $finish;
    end else begin
      $display("hist_saturation: FAIL %0d errors, %0d bin reads", errors, checks);
      $fatal(1);
    end
  end

endmodule
