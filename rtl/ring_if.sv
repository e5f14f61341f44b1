module ring_if (
  input  logic        ring_clk,
  input  logic        rst,
  input  logic        rst_seen,
  input  logic        mclk_reset,

  // ports
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // access to mclk
  output logic        access_req,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  output logic        access_write,
  input  logic        access_ack,

  // response from mclk
  input  logic        response_req,
  input  logic [1:0]  response_status,
  input  logic [31:0] response_rdata,
  output logic        response_ack
);

  localparam logic [1:0] OP_READ     = 2'd0;
  localparam logic [1:0] OP_WRITE    = 2'd1;
  localparam logic [1:0] OP_RESPONSE = 2'd2;
  localparam logic [1:0] NOT_READY   = 2'd2;

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    SEND_WAIT,
    SEND
  } state_t;

  state_t      state_q;
  logic [2:0]  position_q;
  logic        mine_q;
  logic        header;
  logic        addressed;
  logic        mine;
  logic        complete;
  logic        forward;
  logic        access_sent_q;
  logic        access_ack_sync;
  logic        response_req_sync;
  logic        response_take;
  logic [1:0]  send_status_q;
  logic [31:0] send_data_q;
  logic [2:0]  send_index_q;
  logic        send_start;
  logic [7:0]  send_byte;
  logic        out_valid_q;

  // packet position
  assign header    = ring_in_valid && position_q == 3'd0;
  assign addressed = ring_in_data[1:0] == OP_READ || ring_in_data[1:0] == OP_WRITE;
  assign mine      = header ? addressed && ring_in_data[7:4] == 4'd0 : mine_q;
  assign complete  = ring_in_valid && mine && position_q == 3'd6;
  assign forward   = ring_in_valid && !mine;

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      position_q <= '0;
      mine_q     <= 1'b0;
    end else if (!ring_in_valid) begin
      position_q <= '0;
    end else begin
      if (position_q != 3'd7) begin
        position_q <= position_q + 3'd1;
      end
      if (header) begin
        mine_q <= mine;
      end
    end
  end

  // held access, loaded only while no access is in progress
  always_ff @(posedge ring_clk) begin
    if (ring_in_valid && mine && state_q == IDLE) begin
      case (position_q)
        3'd0: access_write <= ring_in_data[1:0] == OP_WRITE;
        3'd1: access_addr[15:8] <= ring_in_data;
        3'd2: access_addr[7:0] <= ring_in_data;
        3'd3: access_wdata[31:24] <= ring_in_data;
        3'd4: access_wdata[23:16] <= ring_in_data;
        3'd5: access_wdata[15:8] <= ring_in_data;
        3'd6: access_wdata[7:0] <= ring_in_data;
        default: ;
      endcase
    end
  end

  // crossings
  sync_2ff u_access_ack_sync (
    .clk (ring_clk),
    .d   (access_ack),
    .q   (access_ack_sync)
  );

  sync_2ff u_response_req_sync (
    .clk (ring_clk),
    .d   (response_req),
    .q   (response_req_sync)
  );

  // every response is acknowledged, and only the awaited one is used
  assign response_take = response_req_sync & !response_ack;

  always_ff @(posedge ring_clk) begin
    if (rst || mclk_reset) begin
      response_ack <= 1'b0;
    end else if (response_take) begin
      response_ack <= 1'b1;
    end else if (!response_req_sync) begin
      response_ack <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (rst || mclk_reset) begin
      access_req <= 1'b0;
    end else if (state_q == ACCESS && !access_sent_q && !access_ack_sync) begin
      access_req <= 1'b1;
    end else if (access_ack_sync) begin
      access_req <= 1'b0;
    end
  end

  // node state
  assign send_start = state_q == SEND_WAIT && !ring_in_valid && !out_valid_q;

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      state_q       <= IDLE;
      access_sent_q <= 1'b0;
      send_index_q  <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (complete) begin
            state_q       <= mclk_reset ? SEND_WAIT : ACCESS;
            access_sent_q <= 1'b0;
          end
        end
        ACCESS: begin
          if (access_req) begin
            access_sent_q <= 1'b1;
          end
          if (mclk_reset || response_take) begin
            state_q <= SEND_WAIT;
          end
        end
        SEND_WAIT: begin
          if (send_start) begin
            state_q      <= SEND;
            send_index_q <= 3'd1;
          end
        end
        default: begin
          if (send_index_q == 3'd6) begin
            state_q <= IDLE;
          end
          send_index_q <= send_index_q + 3'd1;
        end
      endcase
    end
  end

  // response word
  always_ff @(posedge ring_clk) begin
    if (state_q == IDLE && complete && mclk_reset) begin
      send_status_q <= NOT_READY;
      send_data_q   <= '0;
    end else if (state_q == ACCESS) begin
      if (mclk_reset) begin
        send_status_q <= NOT_READY;
        send_data_q   <= '0;
      end else if (response_take) begin
        send_status_q <= response_status;
        if (response_status != 2'd0) begin
          send_data_q <= '0;
        end else if (access_write) begin
          send_data_q <= access_wdata;
        end else begin
          send_data_q <= response_rdata;
        end
      end
    end
  end

  always_comb begin
    case (state_q == SEND ? send_index_q : 3'd0)
      3'd0:    send_byte = {4'd0, send_status_q, OP_RESPONSE};
      3'd1:    send_byte = access_addr[15:8];
      3'd2:    send_byte = access_addr[7:0];
      3'd3:    send_byte = send_data_q[31:24];
      3'd4:    send_byte = send_data_q[23:16];
      3'd5:    send_byte = send_data_q[15:8];
      default: send_byte = send_data_q[7:0];
    endcase
  end

  // output stage
  always_ff @(posedge ring_clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= send_start | state_q == SEND | forward;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (send_start || state_q == SEND) begin
      ring_out_data <= send_byte;
    end else if (header && addressed) begin
      ring_out_data <= {ring_in_data[7:4] - 4'd1, ring_in_data[3:0]};
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

  assign ring_out_valid = out_valid_q & !rst_seen;

endmodule
