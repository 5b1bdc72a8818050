// Receive flit path: CRC and sequence checks, ack and nak, staging FIFO and fabric output.
module rx_flit (
  input  logic         clk,
  input  logic         reset_n,

  // Beats from the repair remap
  input  logic [255:0] beat_data,
  input  logic [15:0]  beat_term,           // CRC data term of beat_data
  input  logic         frame_sync,          // beat_data is beat 0 (deskew marker)

  // Link state
  input  logic         sync_enable,
  input  logic         process_enable,
  input  logic         error_suppress,
  input  logic         sequence_reset,

  // Fabric side
  output logic [255:0] flit_out_data,
  output logic         flit_out_valid,
  input  logic         flit_out_ready,

  // Partner's ack and nak for the transmitter
  output logic         ack_event,
  output logic [7:0]   ack_sequence,
  output logic         nak_event,

  // Own ack and nak for the transmit header
  output logic [7:0]   ack_value,
  output logic         ack_valid,
  output logic         nak_request,
  input  logic         header_sent,

  // Status and events
  output logic         rx_idle,
  output logic         partial_flit,
  output logic         event_nop_good,
  output logic         event_flit_good,
  output logic         event_flit_bad,
  output logic         event_crc_error,
  output logic         event_flit_received,
  output logic         event_duplicate
);

  localparam int FIFO_DEPTH = 10;

  localparam logic [1:0] TYPE_NOP  = 2'd0;
  localparam logic [1:0] TYPE_DATA = 2'd1;

  // BEAT FRAMING
  logic [2:0] beat_counter;
  logic [2:0] beat_index;

  assign beat_index = (sync_enable && frame_sync) ? 3'd0 : beat_counter;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_counter <= 3'd0;
    end else begin
      beat_counter <= beat_index + 3'd1;
    end
  end

  // CRC ACCUMULATE
  // The data term of the whole beat comes registered from the remap. On beats 3 and 7 the received CRC
  // bytes are taken out of it again, since the CRC covers them as zero.
  logic [15:0] high_term;
  logic [15:0] beat_partial;
  logic [15:0] crc_state;
  logic [15:0] crc_next;

  assign beat_partial = beat_index[1:0] == 2'd3 ? beat_term ^ high_term : beat_term;

  crc16_beat u_crc (
    .data       (256'd0),
    .data_term  (),
    .high_bits  (beat_data[255:240]),
    .high_term  (high_term),
    .partial    (beat_partial),
    .state      (crc_state),
    .first      (beat_index[1:0] == 2'd0),
    .next_state (crc_next)
  );

  // HEADER AND BEAT CAPTURE
  logic [255:0] check_data;
  logic [2:0]   check_beat;
  logic [15:0]  received_crc;
  logic [7:0]   header_sequence;
  logic [7:0]   header_ack;
  logic [1:0]   header_type;
  logic         header_ack_valid;
  logic         header_nak;
  logic         flit_enabled;
  logic [255:0] delivered_beat;

  // Header and CRC bytes reach the fabric as zero
  always_comb begin
    delivered_beat = beat_data;
    if (beat_index == 3'd0) begin
      delivered_beat[31:0] = 32'h0000_0000;
    end
    if (beat_index[1:0] == 2'd3) begin
      delivered_beat[255:240] = 16'h0000;
    end
  end

  always_ff @(posedge clk) begin
    check_data <= delivered_beat;
    received_crc <= beat_data[255:240];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      crc_state <= 16'h0000;
      check_beat <= 3'd0;
      header_sequence <= 8'd0;
      header_ack <= 8'd0;
      header_type <= TYPE_NOP;
      header_ack_valid <= 1'b0;
      header_nak <= 1'b0;
      flit_enabled <= 1'b0;
    end else begin
      crc_state <= crc_next;
      check_beat <= beat_index;
      if (beat_index == 3'd0) begin
        header_sequence <= beat_data[7:0];
        header_ack <= beat_data[15:8];
        header_type <= beat_data[17:16];
        header_ack_valid <= beat_data[20];
        header_nak <= beat_data[21];
        flit_enabled <= process_enable;
      end else begin
        flit_enabled <= flit_enabled && process_enable;
      end
    end
  end

  // CRC CHECK
  logic crc_match;
  logic crc0_good;
  logic half0_check;
  logic flit_end;
  logic flit_live;

  assign crc_match = crc_state == {received_crc[7:0], received_crc[15:8]};
  assign half0_check = check_beat == 3'd3;
  assign flit_end = check_beat == 3'd7;
  assign flit_live = flit_enabled && process_enable;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      crc0_good <= 1'b0;
      ack_event <= 1'b0;
      ack_sequence <= 8'd0;
      nak_event <= 1'b0;
    end else begin
      if (half0_check) begin
        crc0_good <= crc_match;
      end
      ack_event <= half0_check && flit_live && crc_match && header_ack_valid;
      nak_event <= half0_check && flit_live && crc_match && header_nak;
      if (half0_check) begin
        ack_sequence <= header_ack;
      end
    end
  end

  // STAGING FIFO
  logic [255:0] fifo_entry [FIFO_DEPTH];
  logic [3:0]   write_index;
  logic [3:0]   flit_base;
  logic [3:0]   read_index;
  logic [3:0]   committed_count;
  logic [3:0]   speculative_count;
  logic         overflow;
  logic         data_beat;
  logic         room;
  logic         write_now;
  logic         take_beat;
  logic         flit_good;
  logic         in_order;
  logic         behind;
  logic [7:0]   sequence_gap;
  logic [7:0]   expected_sequence;
  logic         accept_flit;
  logic         duplicate_flit;
  logic         nak_cause;
  logic         in_order_arrival;
  logic         discard_beats;
  logic [3:0]   write_index_next;

  assign data_beat = flit_live && header_type == TYPE_DATA;
  assign room = committed_count + speculative_count < 4'(FIFO_DEPTH);
  assign write_now = data_beat && room;
  assign take_beat = committed_count != 4'd0 && (!flit_out_valid || flit_out_ready);

  // flit_out_ready comes late from the fabric, so it only selects between two counts formed without it
  logic [3:0] count_added;
  logic [3:0] count_if_ready;
  logic [3:0] count_if_held;

  assign count_added = committed_count + (accept_flit ? speculative_count + 4'd1 : 4'd0);
  assign count_if_ready = committed_count != 4'd0 ? count_added - 4'd1 : count_added;
  assign count_if_held = committed_count != 4'd0 && !flit_out_valid ? count_added - 4'd1 : count_added;

  // FLIT DECISION
  assign flit_good = crc0_good && crc_match;
  assign in_order = header_sequence == expected_sequence;
  assign sequence_gap = expected_sequence - header_sequence;
  assign behind = sequence_gap != 8'd0 && sequence_gap <= 8'd32;
  assign accept_flit = flit_end && data_beat && flit_good && in_order && !overflow && room;
  assign duplicate_flit = flit_end && data_beat && flit_good && behind;
  assign nak_cause = flit_end && flit_live
                     && ((!flit_good && !error_suppress)
                         || (flit_good && header_type == TYPE_DATA && !behind && !accept_flit));
  assign discard_beats = (flit_end && !accept_flit) || !process_enable;

  // A good in-order flit lifts the NAK block even when it is dropped for want of room, so every stall that
  // overflows the FIFO gets its own NAK and no recovery waits for the partner's timer.
  assign in_order_arrival = flit_end && data_beat && flit_good && in_order;

  always_comb begin
    if (discard_beats) begin
      write_index_next = flit_base;
    end else if (write_now) begin
      write_index_next = write_index == 4'(FIFO_DEPTH - 1) ? 4'd0 : write_index + 4'd1;
    end else begin
      write_index_next = write_index;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      fifo_entry[write_index] <= check_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_index <= 4'd0;
      flit_base <= 4'd0;
      read_index <= 4'd0;
      committed_count <= 4'd0;
      speculative_count <= 4'd0;
      overflow <= 1'b0;
    end else begin
      write_index <= write_index_next;
      if (flit_end) begin
        flit_base <= write_index_next;
      end

      if (discard_beats || accept_flit) begin
        speculative_count <= 4'd0;
      end else if (write_now) begin
        speculative_count <= speculative_count + 4'd1;
      end

      if (check_beat == 3'd0) begin
        overflow <= data_beat && !room;
      end else if (data_beat && !room) begin
        overflow <= 1'b1;
      end

      if (take_beat) begin
        read_index <= read_index == 4'(FIFO_DEPTH - 1) ? 4'd0 : read_index + 4'd1;
      end

      committed_count <= flit_out_ready ? count_if_ready : count_if_held;
    end
  end

  // OUTPUT REGISTER
  logic [255:0] fifo_head;

  always_comb begin
    fifo_head = fifo_entry[0];
    for (int k = 1; k < FIFO_DEPTH; k++) begin
      if (read_index == 4'(k)) begin
        fifo_head = fifo_entry[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_beat) begin
      flit_out_data <= fifo_head;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flit_out_valid <= 1'b0;
    end else if (take_beat) begin
      flit_out_valid <= 1'b1;
    end else if (flit_out_ready) begin
      flit_out_valid <= 1'b0;
    end
  end

  // SEQUENCE AND ACK STATE
  logic nak_blocked;
  logic ack_owed;

  always_ff @(posedge clk) begin
    if (!reset_n || sequence_reset) begin
      expected_sequence <= 8'd0;
      ack_value <= 8'd0;
      ack_valid <= 1'b0;
      nak_request <= 1'b0;
      nak_blocked <= 1'b0;
      ack_owed <= 1'b0;
    end else begin
      if (accept_flit) begin
        expected_sequence <= expected_sequence + 8'd1;
        ack_value <= header_sequence;
        ack_valid <= 1'b1;
      end

      if (accept_flit) begin
        nak_blocked <= 1'b0;
      end else if (nak_cause) begin
        nak_blocked <= 1'b1;
      end

      if (nak_cause && (!nak_blocked || in_order_arrival)) begin
        nak_request <= 1'b1;
      end else if (header_sent) begin
        nak_request <= 1'b0;
      end

      if (accept_flit || duplicate_flit) begin
        ack_owed <= 1'b1;
      end else if (header_sent) begin
        ack_owed <= 1'b0;
      end
    end
  end

  // STATUS AND EVENTS
  assign partial_flit = data_beat && speculative_count != 4'd0;
  assign rx_idle = committed_count == 4'd0 && speculative_count == 4'd0 && !flit_out_valid
                   && !data_beat && !nak_request && !ack_owed;

  assign event_nop_good = flit_end && flit_good && header_type == TYPE_NOP;
  assign event_flit_good = flit_end && flit_live && flit_good;
  assign event_flit_bad = flit_end && !flit_good;
  assign event_crc_error = flit_end && flit_live && !flit_good && !error_suppress;
  assign event_flit_received = accept_flit;
  assign event_duplicate = duplicate_flit;

endmodule
