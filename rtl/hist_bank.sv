module hist_bank (
  input  logic              clk,
  input  logic              rst,
  input  logic              core_valid,
  input  logic signed [9:0] core_slack,
  input  logic              run,
  input  logic signed [9:0] base,
  input  logic [2:0]        shift,
  input  logic              acc_valid,
  input  logic              acc_clear,
  input  logic [5:0]        acc_addr,
  output logic              acc_done,
  output logic              acc_refused,
  output logic [31:0]       acc_rdata
);

  logic signed [10:0] offset;
  logic [9:0]         scaled;
  logic [4:0]         bin;
  logic               count;
  logic               read_access;
  logic               read_en;
  logic [4:0]         read_addr;
  logic [45:0]        read_data;
  logic               write_en;
  logic [4:0]         write_addr;
  logic [45:0]        write_data;
  logic [45:0]        stored;
  logic [45:0]        incremented;
  logic               update_q;
  logic [4:0]         update_bin_q;
  logic               forward_q;
  logic [45:0]        written_q;
  logic               read_q;
  logic               half_q;
  logic               refused_q;
  logic               clearing_q;
  logic [4:0]         clear_bin_q;
  logic               cleared_q;

  // bin of the stage-4 core minimum
  assign offset = 11'(core_slack) - 11'(base);
  assign scaled = offset[9:0] >> shift;

  always_comb begin
    if (offset < 0) begin
      bin = 5'd0;
    end else if (scaled > 10'd31) begin
      bin = 5'd31;
    end else begin
      bin = scaled[4:0];
    end
  end

  // read at this edge, write at the next
  assign count       = core_valid & run;
  assign read_access = acc_valid & !acc_clear & !run;
  assign read_en     = count | read_access;
  assign read_addr   = read_access ? acc_addr[5:1] : bin;

  // the macro returns the old word when a bin is read at the edge that
  // writes it, so that read takes the new word from written_q
  assign stored      = forward_q ? written_q : read_data;
  assign incremented = &stored ? stored : stored + 46'd1;

  // run is low through a clear, so no increment competes for the write port
  assign write_en   = update_q | clearing_q;
  assign write_addr = clearing_q ? clear_bin_q : update_bin_q;
  assign write_data = clearing_q ? '0 : incremented;

  hist_ram u_ram (
    .clk        (clk),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (read_data),
    .write_en   (write_en),
    .write_addr (write_addr),
    .write_data (write_data)
  );

  always_ff @(posedge clk) begin
    written_q <= incremented;
    half_q    <= acc_addr[0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      update_q     <= 1'b0;
      update_bin_q <= '0;
      forward_q    <= 1'b0;
    end else begin
      update_q     <= count;
      update_bin_q <= bin;
      forward_q    <= update_q && update_bin_q == read_addr;
    end
  end

  // ring access
  always_ff @(posedge clk) begin
    if (rst) begin
      read_q     <= 1'b0;
      refused_q  <= 1'b0;
      clearing_q <= 1'b0;
      clear_bin_q <= '0;
      cleared_q  <= 1'b0;
    end else begin
      read_q    <= read_access;
      refused_q <= acc_valid & run;
      cleared_q <= clearing_q && clear_bin_q == 5'd31;
      if (acc_valid && acc_clear && !run) begin
        clearing_q <= 1'b1;
      end else if (clear_bin_q == 5'd31) begin
        clearing_q <= 1'b0;
      end
      if (clearing_q) begin
        clear_bin_q <= clear_bin_q + 5'd1;
      end
    end
  end

  assign acc_done    = read_q | refused_q | cleared_q;
  assign acc_refused = refused_q;
  assign acc_rdata   = half_q ? {18'd0, stored[45:32]} : stored[31:0];

endmodule
