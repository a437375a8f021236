// Register ring node on rclk, with the request handshake towards the register file.
module stw_ring (
  input  logic        rclk,
  input  logic        reset_n,
  input  logic        scan_en,

  // RING PORTS
  input  logic [7:0]  ring_in,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out,
  output logic        ring_out_valid,

  // HANDSHAKE
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [63:0] request_data,
  input  logic        acknowledge,       // synchronized into rclk
  input  logic [2:0]  response_status,
  input  logic [63:0] response_data,
  input  logic        pclk_in_reset      // synchronized into rclk
);

  localparam logic [7:0] NODE_ADDRESS = 8'h53;
  localparam logic [7:0] HOST_ADDRESS = 8'h00;
  localparam logic [7:0] COMMAND_WRITE = 8'h01;
  localparam logic [7:0] COMMAND_READ = 8'h02;

  localparam logic [2:0] STATUS_DONE = 3'h0;
  localparam logic [2:0] STATUS_PCLK_RESET = 3'h2;
  localparam logic [2:0] STATUS_BAD_PACKET = 3'h4;

  localparam logic [3:0] FIRST_DATA_BYTE = 4'd4;
  localparam logic [3:0] LAST_DATA_BYTE = 4'd11;
  localparam logic [3:0] LAST_WRITE_RESPONSE_BYTE = 4'd2;
  localparam logic [3:0] LAST_READ_RESPONSE_BYTE = 4'd10;

  typedef enum logic [1:0] {
    PACKET_IDLE,
    PACKET_RECEIVE,
    PACKET_FINISH,
    PACKET_RESPOND
  } packet_state_t;

  packet_state_t packet_state;

  logic [7:0]  in_byte;
  logic        in_valid;
  logic        in_first;
  logic        armed;
  logic        passing;

  logic [3:0]  byte_index;               // index of the next byte of the packet
  logic        command_write;
  logic        command_read;
  logic        data_seen;
  logic        bad_packet;
  logic [2:0]  word_status;              // first non-zero word status of the packet
  logic [15:0] word_address;
  logic        word_ready;
  logic [63:0] gather;
  logic [3:0]  response_index;

  // INPUT STAGE

  logic sending;

  always_ff @(posedge rclk) begin
    in_byte <= ring_in;
  end

  // A packet that starts while a response is being sent is ignored whole, because the response
  // owns ring_out and the packet could not leave with its fixed delay.
  always_ff @(posedge rclk or negedge reset_n) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
      armed <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
      in_first <= ring_in_valid && !in_valid && armed && !sending;
      armed <= armed || !ring_in_valid;
    end
  end

  // PACKET FRAMING

  logic for_this_node;
  logic pass_byte;
  logic packet_start;
  logic take_byte;
  logic data_byte;
  logic word_complete;
  logic packet_end;
  logic aligned;
  logic write_whole;
  logic read_whole;

  assign for_this_node = in_byte == NODE_ADDRESS;
  assign pass_byte = in_valid && (in_first ? !for_this_node : passing);
  assign packet_start = in_first && for_this_node && packet_state == PACKET_IDLE;
  assign take_byte = in_valid && packet_state == PACKET_RECEIVE;
  assign data_byte = take_byte && byte_index >= FIRST_DATA_BYTE;
  assign word_complete = data_byte && byte_index == LAST_DATA_BYTE && command_write;
  assign packet_end = !in_valid && packet_state == PACKET_RECEIVE;

  assign aligned = byte_index == FIRST_DATA_BYTE;
  assign write_whole = command_write && aligned && data_seen;
  assign read_whole = command_read && aligned && !data_seen;

  always_ff @(posedge rclk or negedge reset_n) begin
    if (!reset_n) begin
      passing <= 1'b0;
    end else begin
      passing <= pass_byte;
    end
  end

  // HEADER AND PACKET CHECKS

  always_ff @(posedge rclk or negedge reset_n) begin
    if (!reset_n) begin
      byte_index <= '0;
      command_write <= 1'b0;
      command_read <= 1'b0;
      data_seen <= 1'b0;
      bad_packet <= 1'b0;
    end else if (packet_start) begin
      byte_index <= 4'd1;
      command_write <= 1'b0;
      command_read <= 1'b0;
      data_seen <= 1'b0;
      bad_packet <= 1'b0;
    end else if (take_byte) begin
      byte_index <= byte_index == LAST_DATA_BYTE ? FIRST_DATA_BYTE : byte_index + 4'd1;
      if (byte_index == 4'd1) begin
        command_write <= in_byte == COMMAND_WRITE;
        command_read <= in_byte == COMMAND_READ;
      end
      if (data_byte) begin
        data_seen <= 1'b1;
      end
    end else if (packet_end) begin
      bad_packet <= !(write_whole || read_whole);
    end
  end

  // PACKET STATE

  logic channel_free;
  logic words_done;
  logic last_response_byte;

  assign channel_free = !in_valid && !ring_in_valid && !ring_out_valid;
  assign words_done = !word_ready && !request && !acknowledge;
  assign last_response_byte = response_index == (command_read ? LAST_READ_RESPONSE_BYTE
                                                              : LAST_WRITE_RESPONSE_BYTE);
  assign sending = packet_state == PACKET_RESPOND
                || (packet_state == PACKET_FINISH && words_done && channel_free);

  always_ff @(posedge rclk or negedge reset_n) begin
    if (!reset_n) begin
      packet_state <= PACKET_IDLE;
      response_index <= '0;
    end else begin
      case (packet_state)
        PACKET_IDLE: begin
          if (packet_start) begin
            packet_state <= PACKET_RECEIVE;
          end
        end
        PACKET_RECEIVE: begin
          if (packet_end) begin
            packet_state <= PACKET_FINISH;
          end
        end
        PACKET_FINISH: begin
          if (sending) begin
            packet_state <= PACKET_RESPOND;
            response_index <= 4'd1;
          end
        end
        default: begin
          if (last_response_byte) begin
            packet_state <= PACKET_IDLE;
            response_index <= '0;
          end else begin
            response_index <= response_index + 4'd1;
          end
        end
      endcase
    end
  end

  // WORD ADDRESS

  logic launch;
  logic skip;

  always_ff @(posedge rclk or negedge reset_n) begin
    if (!reset_n) begin
      word_address <= '0;
    end else if (take_byte && byte_index == 4'd2) begin
      word_address[15:8] <= in_byte;
    end else if (take_byte && byte_index == 4'd3) begin
      word_address[7:0] <= in_byte;
    end else if (launch || skip) begin
      word_address <= word_address + 16'd1;
    end
  end

  // GATHER REGISTER
  // The read word comes back through the gather register, which is free once the packet has
  // ended. It is captured there and shifted out from the top byte.

  logic capture;
  logic shift_out;
  logic gather_enable;
  logic gather_clock;

  assign capture = request && acknowledge && !request_write;
  assign shift_out = packet_state == PACKET_RESPOND && response_index >= 4'd3;
  assign gather_enable = data_byte || capture || shift_out;

  stw_clock_gate u_gather_gate (
    .clock       (rclk),
    .enable      (gather_enable),
    .test_enable (scan_en),
    .gated_clock (gather_clock)
  );

  always_ff @(posedge gather_clock) begin
    if (capture) begin
      gather <= response_data;
    end else begin
      gather <= {gather[55:0], in_byte};
    end
  end

  // WORD HAND-OFF
  // The gather register takes the first byte of the next word in the cycle after a word completes,
  // so the handshake must be free by then. Its round trip of 6 cycles fits in the 8 of a word.
  always_ff @(posedge rclk or negedge reset_n) begin
    if (!reset_n) begin
      word_ready <= 1'b0;
    end else if (word_complete || (packet_end && read_whole)) begin
      word_ready <= 1'b1;
    end else if (launch || skip) begin
      word_ready <= 1'b0;
    end
  end

  // HANDSHAKE
  // The request level is the whole state of the handshake. A new word may go as soon as the
  // acknowledge of the last one is seen low.

  logic handshake_free;
  logic request_clock;

  assign handshake_free = !request && !acknowledge;
  assign launch = handshake_free && word_ready && !pclk_in_reset;
  assign skip = handshake_free && word_ready && pclk_in_reset;

  stw_clock_gate u_request_gate (
    .clock       (rclk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clock (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_write <= command_write;
    request_address <= word_address;
    request_data <= gather;
  end

  // A pclk reset seen while waiting for the acknowledge withdraws the request, because the
  // register side will not take a request that was raised before its reset.
  always_ff @(posedge rclk or negedge reset_n) begin
    if (!reset_n) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if (acknowledge || pclk_in_reset) begin
      request <= 1'b0;
    end
  end

  // WORD STATUS

  logic       status_event;
  logic [2:0] status_code;

  assign status_event = skip || (request && (acknowledge || pclk_in_reset));
  assign status_code = acknowledge ? response_status : STATUS_PCLK_RESET;

  always_ff @(posedge rclk or negedge reset_n) begin
    if (!reset_n) begin
      word_status <= STATUS_DONE;
    end else if (packet_start) begin
      word_status <= STATUS_DONE;
    end else if (status_event && word_status == STATUS_DONE) begin
      word_status <= status_code;
    end
  end

  // RESPONSE

  logic [2:0] packet_status;
  logic [7:0] response_byte;

  assign packet_status = word_status != STATUS_DONE ? word_status
                       : bad_packet ? STATUS_BAD_PACKET
                       : STATUS_DONE;

  always_comb begin
    case (response_index)
      4'd0: response_byte = HOST_ADDRESS;
      4'd1: response_byte = NODE_ADDRESS;
      4'd2: response_byte = {5'd0, packet_status};
      default: response_byte = packet_status == STATUS_DONE ? gather[63:56] : 8'h00;
    endcase
  end

  // RING OUTPUT

  always_ff @(posedge rclk or negedge reset_n) begin
    if (!reset_n) begin
      ring_out <= '0;
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= sending || pass_byte;
      ring_out <= sending ? response_byte : pass_byte ? in_byte : 8'h00;
    end
  end

endmodule

