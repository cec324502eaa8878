// Register ring node

module ctm_ring_node (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic        req,
  output logic        req_write,
  output logic [7:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [1:0]  ack_status,
  input  logic [31:0] ack_rdata,
  input  logic        core_ready
);

  localparam logic [1:0] STATUS_RESET = 2'd1;

  typedef enum logic [2:0] {
    IDLE,
    RECEIVED,
    LOADED,
    WAIT_ACK,
    REPLY,
    SEND
  } state_t;

  state_t      state;
  logic        in_valid;
  logic [7:0]  in_data;
  logic [2:0]  position;
  logic        sequence_mine;
  logic        sequence_taken;
  logic        rx_write;
  logic [1:0]  rx_status;
  logic [39:0] rx;
  logic [39:0] rx_next;
  logic [2:0]  send_index;
  logic        ack_sync;
  logic        core_ready_sync;
  logic        node_ready;

  // Synchronize the core side
  ctm_sync #(
    .WIDTH(2)
  ) u_sync (
    .clk(ring_clk),
    .d  ({ack, core_ready}),
    .q  ({ack_sync, core_ready_sync})
  );

  // Register the ring input
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  // Track the byte position within a sequence
  logic header;
  logic header_mine;
  logic byte_mine;
  logic take_header;
  logic take_byte;
  logic complete;

  assign header = in_valid && position == 3'd0;
  assign header_mine = !in_data[7] && in_data[3:0] == 4'd0;
  assign byte_mine = position == 3'd0 ? header_mine : sequence_mine;
  assign take_header = header && header_mine && state == IDLE;
  assign take_byte = in_valid && position != 3'd0 && sequence_taken;
  assign complete = take_byte && position == 3'd5;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 3'd0;
      sequence_mine <= 1'b0;
      sequence_taken <= 1'b0;
    end else begin
      if (!in_valid || position == 3'd5) begin
        position <= 3'd0;
      end else begin
        position <= position + 3'd1;
      end
      if (header) begin
        sequence_mine <= header_mine;
        sequence_taken <= take_header;
      end
    end
  end

  // Decide the next step of the access
  logic handshake_idle;
  logic load_request;
  logic raise_request;
  logic capture_ack;
  logic answer_reset;
  logic can_send;
  logic start_send;

  assign handshake_idle = !req && !ack_sync;
  assign load_request = (complete || state == RECEIVED) && handshake_idle && core_ready_sync;
  assign raise_request = state == LOADED && core_ready_sync;
  assign capture_ack = state == WAIT_ACK && ack_sync;
  assign answer_reset = !core_ready_sync
      && (state == RECEIVED || state == LOADED || (state == WAIT_ACK && !ack_sync));
  assign can_send = !in_valid && !ring_out_valid;
  assign start_send = can_send && (state == REPLY || capture_ack);

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      node_ready <= 1'b0;
      state <= IDLE;
      send_index <= 3'd0;
    end else begin
      node_ready <= 1'b1;
      case (state)
        IDLE: begin
          if (complete && load_request) begin
            state <= LOADED;
          end else if (complete) begin
            state <= RECEIVED;
          end
        end
        RECEIVED: begin
          if (answer_reset) begin
            state <= REPLY;
          end else if (load_request) begin
            state <= LOADED;
          end
        end
        LOADED: begin
          if (answer_reset) begin
            state <= REPLY;
          end else begin
            state <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (start_send) begin
            state <= SEND;
          end else if (capture_ack || answer_reset) begin
            state <= REPLY;
          end
        end
        REPLY: begin
          if (start_send) begin
            state <= SEND;
          end
        end
        default: begin
          if (send_index == 3'd5) begin
            state <= IDLE;
          end
        end
      endcase
      if (start_send) begin
        send_index <= 3'd1;
      end else if (state == SEND) begin
        send_index <= send_index + 3'd1;
      end
    end
  end

  // Shift the packet in and the reply out
  always_comb begin
    rx_next = rx;
    if (take_byte) begin
      rx_next = {rx[31:0], in_data};
    end else if (capture_ack) begin
      rx_next[31:0] = ack_rdata;
    end else if (state == SEND) begin
      rx_next = {rx[31:0], 8'd0};
    end
  end

  always_ff @(posedge ring_clk) begin
    rx <= rx_next;
    if (take_header) begin
      rx_write <= in_data[6];
    end
    if (capture_ack) begin
      rx_status <= ack_status;
    end else if (answer_reset) begin
      rx_status <= STATUS_RESET;
    end
  end

  // Hold the request towards the core
  always_ff @(posedge ring_clk) begin
    if (load_request) begin
      req_write <= rx_write;
      req_addr <= rx_next[39:32];
      req_wdata <= rx_next[31:0];
    end
  end

  // Drop the request on its acknowledge, or while both sides are in reset
  // The second case clears a request flip-flop that powers up unknown, which no acknowledge can resolve in a
  // four-state simulation. The core is in reset then, so nothing can be executed twice.
  always_ff @(posedge ring_clk) begin
    if (raise_request) begin
      req <= 1'b1;
    end else if (ack_sync || (!node_ready && !core_ready_sync)) begin
      req <= 1'b0;
    end
  end

  // Drive the ring output
  logic [1:0] header_status;
  logic [7:0] forward_data;

  assign header_status = state == WAIT_ACK ? ack_status : rx_status;
  assign forward_data = position == 3'd0 && !in_data[7] ? {in_data[7:4], in_data[3:0] - 4'd1} : in_data;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
    end else if (start_send) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= {1'b1, rx_write, header_status, 4'd0};
    end else if (state == SEND) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= rx[39:32];
    end else if (in_valid && !byte_mine) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= forward_data;
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
    end
  end

endmodule
