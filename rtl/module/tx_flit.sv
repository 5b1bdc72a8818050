// Transmit flit path: slot decision, sequence window, header and CRC insertion.
module tx_flit (
  input  logic         clk,
  input  logic         reset_n,

  // Link state
  input  logic         active,
  input  logic         flit_mode,           // lanes carry flits
  input  logic         offer_enable,
  input  logic         window_clear,        // partner link-reset
  input  logic [15:0]  replay_timeout,

  // Fabric side
  input  logic [255:0] flit_in_data,
  input  logic         flit_in_valid,
  output logic         flit_in_offer,

  // Retry buffer
  output logic         write_start,
  output logic         read_start,
  output logic [4:0]   buffer_index,
  input  logic [255:0] replay_data,

  // Receiver state for the header
  input  logic         ack_event,
  input  logic [7:0]   ack_sequence,
  input  logic         nak_event,
  input  logic [7:0]   rx_ack_value,
  input  logic         rx_ack_valid,
  input  logic         rx_nak_request,
  output logic         header_sent,

  // Lane side
  output logic [255:0] lane_beat,
  output logic         lane_slot_start,     // lane_beat is beat 0
  output logic         lane_slot_even,

  // Status and events
  output logic         link_offering,
  output logic         replaying,
  output logic         tx_idle,
  output logic [5:0]   window_count,
  output logic         window_dropped,
  output logic         event_flit_sent,
  output logic         event_replay,
  output logic         event_nak_sent
);

  localparam logic [1:0] KIND_NOP    = 2'd0;
  localparam logic [1:0] KIND_OFFER  = 2'd1;
  localparam logic [1:0] KIND_DATA   = 2'd2;
  localparam logic [1:0] KIND_REPLAY = 2'd3;

  // SLOT COUNTER
  // slot_phase is the beat index on the lane register; the stages before it
  // hold beat slot_phase+1 (T4), +2 (T3) and +3 (T2).
  logic [2:0] slot_phase;
  logic       slot_parity;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_phase <= 3'd0;
      slot_parity <= 1'b0;
    end else begin
      slot_phase <= slot_phase + 3'd1;
      if (slot_phase == 3'd7) begin
        slot_parity <= ~slot_parity;
      end
    end
  end

  logic decide_slot;
  logic resolve_slot;
  logic buffer_slot;
  logic header_slot;

  logic snapshot_slot;

  assign snapshot_slot = slot_phase == 3'd6;
  assign decide_slot = slot_phase == 3'd7;
  assign buffer_slot = slot_phase == 3'd3;
  assign resolve_slot = slot_phase == 3'd4;
  assign header_slot = slot_phase == 3'd5;

  // WINDOW
  logic [7:0] next_sequence;
  logic [7:0] oldest_sequence;
  logic [7:0] ack_distance;
  logic [7:0] window_size;
  logic       ack_taken;
  logic [7:0] oldest_after_ack;

  assign window_size = next_sequence - oldest_sequence;
  assign ack_distance = ack_sequence + 8'd1 - oldest_sequence;
  assign ack_taken = ack_event && ack_distance != 8'd0 && ack_distance <= window_size;
  assign oldest_after_ack = ack_taken ? ack_sequence + 8'd1 : oldest_sequence;

  assign window_count = window_size[5:0];

  // REPLAY CONTROL
  logic        replay_pending;
  logic [7:0]  replay_sequence;
  logic [15:0] replay_timer;
  logic        timer_expired;
  logic        clear_pending;
  logic        replay_wanted;
  logic        replay_begin;
  logic        replay_continue;
  logic        offer_now;
  logic [7:0]  replay_slot_sequence;

  // WINDOW SNAPSHOT
  // The slot decision works on the window as it was a cycle before it, for timing. Only acks can change the
  // window in between, so at worst a replay resends one or two acked flits, which the partner drops as duplicates.
  logic [7:0] snapshot_oldest;
  logic       snapshot_filled;
  logic       snapshot_room;
  logic       snapshot_last_oldest;
  logic       snapshot_last_replay;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      snapshot_oldest <= 8'd0;
      snapshot_filled <= 1'b0;
      snapshot_room <= 1'b0;
      snapshot_last_oldest <= 1'b0;
      snapshot_last_replay <= 1'b0;
    end else if (snapshot_slot) begin
      snapshot_oldest <= oldest_sequence;
      snapshot_filled <= window_size != 8'd0;
      snapshot_room <= window_size < 8'd32;
      snapshot_last_oldest <= oldest_sequence + 8'd1 == next_sequence;
      snapshot_last_replay <= replay_sequence + 8'd1 == next_sequence;
    end
  end

  assign timer_expired = replay_timeout != 16'd0 && replay_timer >= replay_timeout;
  assign replay_wanted = replay_pending || nak_event;
  assign replay_begin = decide_slot && active && !clear_pending && replay_wanted && snapshot_filled;
  assign replay_continue = decide_slot && active && !clear_pending && !replay_begin && replaying;
  assign offer_now = decide_slot && active && !clear_pending && !replay_begin && !replaying
                     && offer_enable && snapshot_room;
  assign replay_slot_sequence = replay_begin ? snapshot_oldest : replay_sequence;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      replay_pending <= 1'b0;
      replaying <= 1'b0;
      replay_sequence <= 8'd0;
      clear_pending <= 1'b0;
    end else begin

      if (window_clear) begin
        clear_pending <= 1'b1;
      end else if (decide_slot) begin
        clear_pending <= 1'b0;
      end

      // A window kept through training or sleep is replayed first. Holding the request for as long as the link
      // is down covers a flit accepted from an offer made just before the link went down, and a first slot
      // decision in the very cycle that ACTIVE is entered.
      if (decide_slot && clear_pending) begin
        replay_pending <= 1'b0;
      end else if (replay_begin) begin
        replay_pending <= 1'b0;
      end else if (!active && window_size != 8'd0) begin
        replay_pending <= 1'b1;
      end else if (timer_expired || nak_event) begin
        replay_pending <= 1'b1;
      end else if (decide_slot && active) begin
        replay_pending <= 1'b0;
      end

      if (decide_slot) begin
        if (!active || clear_pending) begin
          replaying <= 1'b0;
        end else if (replay_begin) begin
          replaying <= !snapshot_last_oldest;
          replay_sequence <= snapshot_oldest + 8'd1;
        end else if (replay_continue) begin
          replaying <= !snapshot_last_replay;
          replay_sequence <= replay_sequence + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      replay_timer <= 16'd0;
    end else if (!active || window_size == 8'd0 || ack_taken || replay_begin || timer_expired) begin
      replay_timer <= 16'd0;
    end else if (!replaying) begin
      replay_timer <= replay_timer + 16'd1;
    end
  end

  // SLOT RECORD
  logic [1:0] slot_kind;
  logic [7:0] slot_sequence;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_kind <= KIND_NOP;
      slot_sequence <= 8'd0;
      flit_in_offer <= 1'b0;
    end else begin
      flit_in_offer <= offer_now;
      if (decide_slot) begin
        if (replay_begin || replay_continue) begin
          slot_kind <= KIND_REPLAY;
        end else if (offer_now) begin
          slot_kind <= KIND_OFFER;
        end else begin
          slot_kind <= KIND_NOP;
        end
        slot_sequence <= replay_slot_sequence;
      end
    end
  end

  // Retry buffer access starts one cycle ahead of the first write or read
  assign write_start = buffer_slot && slot_kind == KIND_OFFER;
  assign read_start = buffer_slot && slot_kind == KIND_REPLAY;
  assign buffer_index = slot_kind == KIND_REPLAY ? slot_sequence[4:0] : next_sequence[4:0];

  // SEQUENCE ASSIGNMENT
  logic       flit_accepted;
  logic [1:0] stage2_kind;
  logic [7:0] stage2_sequence;
  logic       tail_busy;

  assign flit_accepted = resolve_slot && slot_kind == KIND_OFFER && flit_in_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_sequence <= 8'd0;
      oldest_sequence <= 8'd0;
      stage2_kind <= KIND_NOP;
      stage2_sequence <= 8'd0;
      tail_busy <= 1'b0;
    end else begin
      if (decide_slot && clear_pending) begin
        next_sequence <= 8'd0;
        oldest_sequence <= 8'd0;
      end else begin
        oldest_sequence <= oldest_after_ack;
        if (flit_accepted) begin
          next_sequence <= next_sequence + 8'd1;
        end
      end

      if (resolve_slot) begin
        tail_busy <= stage2_kind != KIND_NOP;
        if (flit_accepted) begin
          stage2_kind <= KIND_DATA;
          stage2_sequence <= next_sequence;
        end else if (slot_kind == KIND_REPLAY) begin
          stage2_kind <= KIND_REPLAY;
          stage2_sequence <= slot_sequence;
        end else begin
          stage2_kind <= KIND_NOP;
          stage2_sequence <= 8'd0;
        end
      end else if (decide_slot) begin
        tail_busy <= 1'b0;
      end
    end
  end

  assign window_dropped = decide_slot && clear_pending;

  // T2 CAPTURE
  logic [255:0] stage2_data;

  always_ff @(posedge clk) begin
    stage2_data <= flit_in_data;
  end

  // T3 HEADER
  logic [2:0]   stage3_input_beat;
  logic [255:0] payload;
  logic [255:0] stage3_next;
  logic [7:0]   flags_byte;
  logic [255:0] stage3_data;
  logic         header_nak;

  assign stage3_input_beat = slot_phase + 3'd3;
  assign header_nak = flit_mode && rx_nak_request;
  assign flags_byte = {2'b00, header_nak, rx_ack_valid, 2'b00, 1'b0, stage2_kind != KIND_NOP};

  always_comb begin
    case (stage2_kind)
      KIND_REPLAY: payload = replay_data;
      KIND_DATA:   payload = stage2_data;
      default:     payload = '0;
    endcase
  end

  always_comb begin
    stage3_next = payload;
    if (stage3_input_beat == 3'd0) begin
      stage3_next[31:0] = {8'h00, flags_byte, rx_ack_value, stage2_sequence};
    end
    if (stage3_input_beat[1:0] == 2'd3) begin
      stage3_next[255:240] = 16'h0000;
    end
  end

  always_ff @(posedge clk) begin
    stage3_data <= stage3_next;
  end

  assign header_sent = header_slot && flit_mode;

  // T4 CRC
  // The data term of the beat is registered with T4, and the CRC through that beat is formed in T4 itself,
  // so the 256-bit fold and the state step fall in different cycles.
  logic [15:0]  data_term;
  logic [15:0]  stage4_term;
  logic [15:0]  crc_state;
  logic [15:0]  crc_now;
  logic [255:0] stage4_data;
  logic [2:0]   stage4_beat;

  assign stage4_beat = slot_phase + 3'd1;

  crc16_beat u_crc (
    .data       (stage3_data),
    .data_term  (data_term),
    .high_bits  (16'h0000),
    .high_term  (),
    .partial    (stage4_term),
    .state      (crc_state),
    .first      (stage4_beat[1:0] == 2'd0),
    .next_state (crc_now)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      crc_state <= 16'h0000;
    end else begin
      crc_state <= crc_now;
    end
  end

  always_ff @(posedge clk) begin
    stage4_data <= stage3_data;
    stage4_term <= data_term;
  end

  // CRC insert, byte 126 (or 254) takes the high byte
  always_comb begin
    lane_beat = stage4_data;
    if (stage4_beat[1:0] == 2'd3) begin
      lane_beat[255:240] = {crc_now[7:0], crc_now[15:8]};
    end
  end

  assign lane_slot_start = stage4_beat == 3'd0;
  assign lane_slot_even = !slot_parity;

  // STATUS
  logic link_offering_next;

  assign link_offering_next = active && !replaying && !replay_pending && !clear_pending;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_offering <= 1'b0;
    end else begin
      link_offering <= link_offering_next;
    end
  end

  assign tx_idle = window_size == 8'd0 && !replaying && !replay_pending
                   && slot_kind != KIND_REPLAY && stage2_kind == KIND_NOP && !tail_busy;

  assign event_flit_sent = flit_accepted;
  assign event_replay = replay_begin;
  assign event_nak_sent = header_sent && rx_nak_request;

endmodule
