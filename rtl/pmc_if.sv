module pmc_if (
  input  logic        pmc_clk,
  input  logic        rst,
  input  logic        rst_seen,
  input  logic        mclk_reset,

  // ports
  output logic        pmc_req_valid,
  output logic [15:0] pmc_req_data,
  input  logic        pmc_req_ready,
  input  logic        pmc_volt_valid,
  input  logic [7:0]  pmc_volt_code,
  output logic        pmc_volt_ready,

  // request from mclk
  input  logic        req,
  input  logic [15:0] req_data,
  output logic        req_ack,

  // voltage code to mclk
  output logic        code_req,
  output logic [7:0]  code_data,
  input  logic        code_ack
);

  logic req_sync;
  logic code_ack_sync;
  logic req_valid_q;
  logic req_load;
  logic req_taken;
  logic have_code_q;
  logic resend_q;
  logic volt_take;

  // request crossing
  sync_2ff u_req_sync (
    .clk (pmc_clk),
    .d   (req),
    .q   (req_sync)
  );

  // the pin reset closes both ports at once, ahead of the synchronized reset
  assign pmc_req_valid = req_valid_q & !mclk_reset & !rst_seen;
  assign req_taken     = pmc_req_valid & pmc_req_ready;
  assign req_load      = req_sync & !req_valid_q & !req_ack;

  always_ff @(posedge pmc_clk) begin
    if (req_load) begin
      pmc_req_data <= req_data;
    end
  end

  always_ff @(posedge pmc_clk) begin
    if (rst || mclk_reset) begin
      req_valid_q <= 1'b0;
      req_ack     <= 1'b0;
    end else if (req_taken) begin
      req_valid_q <= 1'b0;
      req_ack     <= 1'b1;
    end else if (req_load) begin
      req_valid_q <= 1'b1;
    end else if (!req_sync) begin
      req_ack <= 1'b0;
    end
  end

  // voltage code crossing
  sync_2ff u_code_ack_sync (
    .clk (pmc_clk),
    .d   (code_ack),
    .q   (code_ack_sync)
  );

  assign pmc_volt_ready = !rst && !mclk_reset && !code_req && !code_ack_sync && !resend_q && !rst_seen;
  assign volt_take      = pmc_volt_valid & pmc_volt_ready;

  always_ff @(posedge pmc_clk) begin
    if (volt_take) begin
      code_data <= pmc_volt_code;
    end
  end

  // the last code is kept through an mclk reset and sent again after it
  always_ff @(posedge pmc_clk) begin
    if (rst) begin
      code_req    <= 1'b0;
      have_code_q <= 1'b0;
      resend_q    <= 1'b0;
    end else if (mclk_reset) begin
      code_req <= 1'b0;
      resend_q <= have_code_q;
    end else if (volt_take) begin
      code_req    <= 1'b1;
      have_code_q <= 1'b1;
    end else if (code_req) begin
      if (code_ack_sync) begin
        code_req <= 1'b0;
      end
    end else if (resend_q && !code_ack_sync) begin
      code_req <= 1'b1;
      resend_q <= 1'b0;
    end
  end

endmodule
