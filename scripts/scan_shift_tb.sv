`timescale 1ns/1ps
module scan_shift_tb;
  `include "scan_chains.svh"

  localparam int CHAINS = 18;
  localparam int PATTERN = 256;
  localparam real PERIOD = 10.0;

  logic clock;
  logic [17:0] scan_in;
  logic [17:0] scan_out;
  logic [15:0] thr_level;
  logic pmc_req_valid;
  logic [15:0] pmc_req_data;
  logic pmc_volt_ready;
  logic ring_out_valid;
  logic [7:0] ring_out_data;

  bourne_avs dut (
    .mclk           (clock),
    .mclk_rst_n     (1'b1),
    .mon_code       (768'd0),
    .mon_valid      (64'd0),
    .mon_edge       (64'd0),
    .thr_level      (thr_level),
    .pmc_clk        (clock),
    .pmc_rst_n      (1'b1),
    .pmc_req_valid  (pmc_req_valid),
    .pmc_req_data   (pmc_req_data),
    .pmc_req_ready  (1'b0),
    .pmc_volt_valid (1'b0),
    .pmc_volt_code  (8'd0),
    .pmc_volt_ready (pmc_volt_ready),
    .ring_clk       (clock),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  initial begin
    clock = 1'b0;
    forever #(PERIOD / 2) clock = ~clock;
  end

  // one 16-bit LFSR a chain
  logic [15:0] lfsr [CHAINS];
  logic pattern [CHAINS][$];

  int longest;
  int compared [CHAINS];
  int mismatches [CHAINS];
  int cycle;

  initial begin
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c] = 16'hace1 ^ (16'(c) << 4) ^ 16'(c);
      compared[c] = 0;
      mismatches[c] = 0;
      if (LENGTH[c] > longest) begin
        longest = LENGTH[c];
      end
    end
    scan_in = '0;

    for (cycle = 1; cycle <= longest + PATTERN; cycle++) begin
      @(negedge clock);
      for (int c = 0; c < CHAINS; c++) begin
        logic expected;
        int source;
        source = cycle - LENGTH[c];
        if (source >= 1 && source <= PATTERN) begin
          expected = pattern[c][source - 1] ^ INVERT[c];
          compared[c]++;
          if (scan_out[c] !== expected) begin
            mismatches[c]++;
            if (mismatches[c] <= 3) begin
              $display("chain %0d: scan_out is %b after shift %0d, expected %b", c, scan_out[c], cycle - 1, expected);
            end
          end
        end
        lfsr[c] = {lfsr[c][14:0], lfsr[c][15] ^ lfsr[c][13] ^ lfsr[c][12] ^ lfsr[c][10]};
        pattern[c].push_back(lfsr[c][0]);
        scan_in[c] = lfsr[c][0];
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("CHAIN %0d length %0d invert %0d compared %0d mismatches %0d", c, LENGTH[c], INVERT[c], compared[c], mismatches[c]);
    end
    $finish;
  end

endmodule
