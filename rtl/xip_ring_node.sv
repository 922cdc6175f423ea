// Register ring node and the ring side of the register crossing
//
// The node follows the seven-byte packets on the ring. Every byte it passes on
// goes through an eight-byte FIFO, with the hop count of a passed request
// decremented, and a request with hop count 0 is taken off the ring. The first
// such request starts an access in the core over a four-phase handshake, and a
// request that finds the node busy, or the core in reset, is answered not-done.
// Responses leave in request order, whole, in a gap between passed packets.
module xip_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        test_mode,

  input  logic        ring_in_valid,
  input  logic        ring_in_sof,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_sof,
  output logic [7:0]  ring_out_data,

  output logic        access_request,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic        access_acknowledge,
  input  logic        access_done,
  input  logic [31:0] access_read_data
);

  localparam logic [2:0] OUTSIDE = 3'd7;

  typedef enum logic [1:0] {
    SLOT_FREE,
    SLOT_LOAD,
    SLOT_WAIT,
    SLOT_READY
  } slot_state_t;

  // Core reset as seen from the ring
  logic core_seen_n;
  logic core_in_reset;

  xip_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_in_n   (core_rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (core_seen_n)
  );

  // The synchronizer asserts asynchronously, so we sample it once more before
  // the slot logic uses it as data. Otherwise a reset falling just before an
  // edge could reach some slot flops and not others.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_in_reset <= 1'b1;
    end else begin
      core_in_reset <= !core_seen_n;
    end
  end

  // Acknowledge synchronizer
  logic acknowledge_seen;

  xip_sync u_acknowledge_sync (
    .clk    (clk),
    .rst_n  (rst_n),
    .d      (access_acknowledge),
    .q      (acknowledge_seen)
  );

  // Packet parser
  logic [2:0]  packet_position;
  logic        packet_addressed;
  logic        passing_packet;
  logic [2:0]  byte_position;
  logic        byte_addressed;
  logic        byte_passed;
  logic [7:0]  passed_data;
  logic        request_complete;

  assign byte_position = ring_in_sof ? 3'd0 : packet_position;
  assign byte_addressed = ring_in_sof ? ring_in_data == 8'h00
                                      : packet_addressed && packet_position != OUTSIDE;
  assign byte_passed = ring_in_valid && !byte_addressed;
  assign passed_data = ring_in_sof && !ring_in_data[7] ? ring_in_data - 8'd1 : ring_in_data;
  assign request_complete = ring_in_valid && byte_addressed && byte_position == 3'd6;
  assign passing_packet = !packet_addressed && packet_position != OUTSIDE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_position <= OUTSIDE;
      packet_addressed <= 1'b0;
    end else if (ring_in_valid) begin
      if (ring_in_sof) begin
        packet_position <= 3'd1;
        packet_addressed <= byte_addressed;
      end else if (packet_position != OUTSIDE) begin
        packet_position <= packet_position + 3'd1;
      end
    end
  end

  // Request capture
  logic        capture_write;
  logic [7:0]  capture_address;
  logic [23:0] capture_data;

  always_ff @(posedge clk) begin
    if (ring_in_valid && byte_addressed) begin
      case (byte_position)
        3'd1: capture_write <= ring_in_data[0];
        3'd2: capture_address <= ring_in_data;
        3'd3: capture_data[23:16] <= ring_in_data;
        3'd4: capture_data[15:8] <= ring_in_data;
        3'd5: capture_data[7:0] <= ring_in_data;
        default: ;
      endcase
    end
  end

  // Forwarding FIFO
  logic       fifo_pop;
  logic [8:0] fifo_head;
  logic       fifo_empty;

  xip_ring_fifo u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (byte_passed),
    .push_data  ({ring_in_sof, passed_data}),
    .pop        (fifo_pop),
    .pop_data   (fifo_head),
    .empty      (fifo_empty)
  );

  // Slot choice for a complete request
  slot_state_t access_state;
  logic        not_done_valid;
  logic        handshake_idle;
  logic        take_access;
  logic        start_access;
  logic        take_not_done;

  assign handshake_idle = !access_request && !acknowledge_seen;
  assign take_access = request_complete && access_state == SLOT_FREE
                       && (core_in_reset || handshake_idle);
  assign start_access = take_access && !core_in_reset;
  assign take_not_done = request_complete && !take_access && !not_done_valid;

  // Crossing payload, without reset so that a ring reset leaves it as sent
  always_ff @(posedge clk) begin
    if (start_access) begin
      access_write <= capture_write;
      access_address <= capture_address;
      access_write_data <= {capture_data, ring_in_data};
    end
  end

  // Response sequencer state
  logic       sending;
  logic       sending_not_done;
  logic [2:0] send_position;
  logic       send_last;
  logic       pick_not_done;
  logic       pick_access;
  logic       response_start;

  assign send_last = sending && send_position == 3'd6;

  // Access slot
  logic        answer_write;
  logic [7:0]  answer_address;
  logic        answer_done;
  logic [31:0] answer_data;
  logic        answer_refused;

  assign answer_refused = core_in_reset
                          && (take_access || access_state == SLOT_LOAD || access_state == SLOT_WAIT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state <= SLOT_FREE;
      access_request <= 1'b0;
    end else begin
      case (access_state)
        SLOT_FREE: begin
          if (take_access && core_in_reset) begin
            access_state <= SLOT_READY;
          end else if (take_access) begin
            access_state <= SLOT_LOAD;
          end
        end
        // The request rises a cycle after the payload loads, so the payload
        // has settled before the core can see the request.
        SLOT_LOAD: begin
          if (core_in_reset) begin
            access_state <= SLOT_READY;
          end else begin
            access_state <= SLOT_WAIT;
            access_request <= 1'b1;
          end
        end
        SLOT_WAIT: begin
          if (core_in_reset || acknowledge_seen) begin
            access_state <= SLOT_READY;
            access_request <= 1'b0;
          end
        end
        SLOT_READY: begin
          if (send_last && !sending_not_done) begin
            access_state <= SLOT_FREE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take_access) begin
      answer_write <= capture_write;
      answer_address <= capture_address;
    end

    if (answer_refused) begin
      answer_done <= 1'b0;
      answer_data <= '0;
    end else if (access_state == SLOT_WAIT && acknowledge_seen) begin
      answer_done <= access_done;
      answer_data <= access_write || !access_done ? '0 : access_read_data;
    end
  end

  // Not-done slot
  logic       not_done_write;
  logic [7:0] not_done_address;
  logic       not_done_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      not_done_valid <= 1'b0;
      not_done_first <= 1'b0;
    end else begin
      if (take_not_done) begin
        not_done_valid <= 1'b1;
        not_done_first <= access_state == SLOT_FREE;
      end else if (send_last && sending_not_done) begin
        not_done_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_not_done) begin
      not_done_write <= capture_write;
      not_done_address <= capture_address;
    end
  end

  // Response order and start
  // Responses leave in the order of their requests. A response also waits for
  // the end of a passed packet, whose bytes may be spaced by idle cycles.
  assign pick_not_done = not_done_valid && (not_done_first || access_state == SLOT_FREE);
  assign pick_access = access_state == SLOT_READY && !pick_not_done;
  assign response_start = !sending && (pick_not_done || pick_access)
                          && fifo_empty && !ring_in_valid && !passing_packet;
  assign fifo_pop = !sending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      sending_not_done <= 1'b0;
      send_position <= 3'd0;
    end else if (response_start) begin
      sending <= 1'b1;
      sending_not_done <= pick_not_done;
      send_position <= 3'd1;
    end else if (sending) begin
      sending <= !send_last;
      send_position <= send_position + 3'd1;
    end
  end

  // Response bytes
  logic        response_write;
  logic [7:0]  response_address;
  logic        response_done;
  logic [31:0] response_data;
  logic [7:0]  response_byte;

  assign response_write = sending_not_done ? not_done_write : answer_write;
  assign response_address = sending_not_done ? not_done_address : answer_address;
  assign response_done = !sending_not_done && answer_done;
  assign response_data = sending_not_done ? '0 : answer_data;

  always_comb begin
    case (send_position)
      3'd1: response_byte = {6'd0, response_done, response_write};
      3'd2: response_byte = response_address;
      3'd3: response_byte = response_data[31:24];
      3'd4: response_byte = response_data[23:16];
      3'd5: response_byte = response_data[15:8];
      3'd6: response_byte = response_data[7:0];
      default: response_byte = 8'h80;
    endcase
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_sof <= 1'b0;
      ring_out_data <= 8'h00;
    end else if (response_start) begin
      ring_out_valid <= 1'b1;
      ring_out_sof <= 1'b1;
      ring_out_data <= 8'h80;
    end else if (sending) begin
      ring_out_valid <= 1'b1;
      ring_out_sof <= 1'b0;
      ring_out_data <= response_byte;
    end else begin
      ring_out_valid <= !fifo_empty;
      ring_out_sof <= fifo_head[8] && !fifo_empty;
      ring_out_data <= fifo_empty ? 8'h00 : fifo_head[7:0];
    end
  end

endmodule
