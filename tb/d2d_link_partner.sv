`timescale 1ns/1ps

module d2d_link_partner (
  input  logic         clk,
  input  longint       cycle,
  input  logic         enable,
  input  logic [271:0] rx_lane,        // the module's tx_lane
  output logic [271:0] tx_lane,        // to the module's rx_lane
  input  logic         sb_rx_valid,
  input  logic [63:0]  sb_rx_data,
  output logic         sb_tx_valid,
  output logic [63:0]  sb_tx_data
);

  import d2d_ref_model::*;

  localparam int TEST_CYCLES = 200;
  localparam int REPLAY_CYCLES = 600;
  localparam int REQUEST_WAIT = 64;

  typedef enum int {IDLE, LANE_TEST, TEST_WAIT, DESKEW, FRAME_LOCK, ACTIVE} state_t;

  // Set by the bench
  stream_model tx_stream;
  stream_model rx_stream;
  crc_table crc;
  bit traffic_on;
  int lost_at_reset;
  int trainings;
  int requests_sent;
  int replies_sent;
  int stray_replies;
  int discarded;
  bit stale_test_done;           // send one old TEST_DONE ahead of the next reply
  logic [7:0] sent_ack;           // ack of the last slot sent
  bit sent_ack_valid;

  state_t state;
  int timer;
  logic [6:0] prbs [LANES];
  bit partner_test_done;
  bit partner_deskew_done;
  bit partner_locked;
  bit deskew_sent;
  bit locked_sent;
  int rx_phase;
  int good_nops;
  beat_t rx_history [8];

  // Window and sequence state
  flit_t window_flit [$];
  logic [7:0] window_seq [$];
  logic [7:0] tx_seq;
  logic [7:0] expected;
  logic [7:0] last_good;
  bit ack_valid;
  bit nak_owed;
  bit nak_blocked;
  int replay_index;
  int since_progress;
  flit_t slot_flit;

  // Link-reset handshake
  bit awaiting_reply;
  int since_request;

  logic [63:0] message_queue [$];

  function automatic flit_t with_header(flit_t flit, logic [7:0] seq, logic [1:0] flit_type);
    logic [15:0] check;
    flit[7:0] = seq;
    flit[15:8] = last_good;
    flit[23:16] = {2'b00, nak_owed, ack_valid, 2'b00, flit_type};
    flit[31:24] = 8'h00;
    check = crc.span(flit, 0, 125);
    flit[8*126 +: 8] = check[15:8];
    flit[8*127 +: 8] = check[7:0];
    check = crc.span(flit, 128, 253);
    flit[8*254 +: 8] = check[15:8];
    flit[8*255 +: 8] = check[7:0];
    return flit;
  endfunction

  function automatic logic [271:0] stripe(beat_t beat);
    logic [271:0] lanes;
    lanes = '0;
    for (int b = 0; b < 256; b++)
      lanes[4 * physical_lane(b / 4, MAP_NO_REPAIR) + b % 4] = beat[b];
    return lanes;
  endfunction

  function automatic beat_t unstripe(logic [271:0] lanes);
    beat_t beat;
    for (int b = 0; b < 256; b++)
      beat[b] = lanes[4 * physical_lane(b / 4, MAP_NO_REPAIR) + b % 4];
    return beat;
  endfunction

  task automatic start_training();
    state = LANE_TEST;
    timer = 0;
    partner_test_done = 0;
    partner_deskew_done = 0;
    partner_locked = 0;
    deskew_sent = 0;
    locked_sent = 0;
    good_nops = 0;
    trainings++;
    for (int p = 0; p < LANES; p++)
      prbs[p] = 7'(p + 1);
  endtask

  task automatic drop_link_state();
    window_flit.delete();
    window_seq.delete();
    tx_seq = 0;
    expected = 0;
    last_good = 0;
    ack_valid = 0;
    nak_owed = 0;
    nak_blocked = 0;
    replay_index = -1;
    since_progress = 0;
  endtask

  // A LINK_RESET request: the module was reset, so our window and sequence
  // state go too, and the reply goes out at the next free message slot. A
  // stale TEST_DONE ahead of the reply stands for a message sent before the
  // request arrived, which the module must discard.
  task automatic link_reset();
    lost_at_reset = window_flit.size();
    drop_link_state();
    if (stale_test_done) begin
      message_queue.push_back({SB_TEST_DONE, 35'h0, 1'b1, 20'hA5A5A});
      stale_test_done = 0;
    end
    message_queue.push_back({SB_LINK_RESET, 47'h0, 1'b1, 8'h00});
    replies_sent++;
    awaiting_reply = 0;
    start_training();
  endtask

  task automatic send_request();
    message_queue.push_back({SB_LINK_RESET, 56'h0});
    requests_sent++;
    since_request = 0;
    start_training();
  endtask

  // Our own reset: messages still queued are gone, and until the module
  // answers, its messages may predate the request and are discarded.
  task automatic reset_partner();
    message_queue.delete();
    drop_link_state();
    awaiting_reply = 1;
    send_request();
  endtask

  initial begin
    state = IDLE;
    trainings = 0;
    requests_sent = 0;
    replies_sent = 0;
    stray_replies = 0;
    discarded = 0;
    stale_test_done = 0;
    awaiting_reply = 0;
    sent_ack = 0;
    sent_ack_valid = 0;
    traffic_on = 0;
    sb_tx_valid = 0;
    sb_tx_data = '0;
    tx_lane = '0;
    replay_index = -1;
  end

  // RECEIVE
  always @(posedge clk) begin
    flit_t flit;
    int distance;
    if (enable) begin
      if (sb_rx_valid === 1'b1) begin
        if (sb_rx_data[63:56] == SB_LINK_RESET && !sb_rx_data[8]) begin
          link_reset();
        end else if (sb_rx_data[63:56] == SB_LINK_RESET) begin
          if (awaiting_reply)
            awaiting_reply = 0;
          else
            stray_replies++;
        end else if (awaiting_reply) begin
          discarded++;
        end else begin
          case (sb_rx_data[63:56])
            SB_RETRAIN: if (state == ACTIVE) start_training();
            SB_TEST_DONE: partner_test_done = 1;
            SB_DESKEW_DONE: partner_deskew_done = 1;
            SB_LOCKED: partner_locked = 1;
            default: ;
          endcase
        end
      end
      for (int k = 0; k < 7; k++)
        rx_history[k] = rx_history[k+1];
      rx_history[7] = unstripe(rx_lane);
      if (state == DESKEW && rx_lane[3:0] === 4'b1111)
        rx_phase = int'(cycle % 8);
      if ((state == FRAME_LOCK || state == ACTIVE) && int'((cycle + 1) % 8) == rx_phase) begin
        for (int k = 0; k < 8; k++)
          flit[256*k +: 256] = rx_history[k];
        if ($isunknown(flit) || !crc.check_half(flit, 0) || !crc.check_half(flit, 1)) begin
          good_nops = 0;
          if (state == ACTIVE && !nak_blocked) begin
            nak_owed = 1;
            nak_blocked = 1;
          end
        end else if (state == FRAME_LOCK) begin
          if (flit[17:16] == TYPE_NOP)
            good_nops++;
        end else begin
          if (flit[20]) begin
            for (int i = 0; i < window_seq.size(); i++) begin
              if (window_seq[i] == flit[15:8]) begin
                for (int j = 0; j <= i; j++) begin
                  void'(window_flit.pop_front());
                  void'(window_seq.pop_front());
                end
                if (replay_index >= 0)
                  replay_index = replay_index > i ? replay_index - i - 1 : 0;
                since_progress = 0;
                break;
              end
            end
          end
          if (flit[21] && window_seq.size() > 0)
            replay_index = 0;
          if (flit[17:16] == TYPE_DATA) begin
            distance = int'(8'(expected - flit[7:0]));
            if (distance == 0) begin
              rx_stream.deliver(delivered_form(flit), cycle);
              expected = expected + 1;
              last_good = flit[7:0];
              ack_valid = 1;
              nak_blocked = 0;
            end else if (distance > WINDOW && !nak_blocked) begin
              nak_owed = 1;
              nak_blocked = 1;
            end
          end
        end
      end
    end
  end

  // TRANSMIT
  always @(negedge clk) begin
    int beat;
    sb_tx_valid = 0;
    if (enable) begin
      beat = int'(cycle % 8);
      timer++;
      since_request++;
      if (awaiting_reply && since_request >= REQUEST_WAIT)
        send_request();
      case (state)
        LANE_TEST: begin
          if (timer >= TEST_CYCLES && !awaiting_reply) begin
            message_queue.push_back({SB_TEST_DONE, 36'h0, MAP_NO_REPAIR});
            state = TEST_WAIT;
          end
        end
        TEST_WAIT: begin
          if (partner_test_done) begin
            state = DESKEW;
            rx_phase = -1;
          end
        end
        DESKEW: begin
          if (rx_phase >= 0 && !deskew_sent) begin
            message_queue.push_back({SB_DESKEW_DONE, 56'h0});
            deskew_sent = 1;
          end
          if (deskew_sent && partner_deskew_done && beat == 0) begin
            state = FRAME_LOCK;
            good_nops = 0;
          end
        end
        FRAME_LOCK: begin
          if (good_nops >= 4 && !locked_sent) begin
            message_queue.push_back({SB_LOCKED, 56'h0});
            locked_sent = 1;
          end
          if (locked_sent && partner_locked && beat == 0) begin
            state = ACTIVE;
            if (window_seq.size() > 0)
              replay_index = 0;
          end
        end
        default: ;
      endcase
      if (state == ACTIVE && window_seq.size() > 0) begin
        since_progress++;
        if (since_progress > REPLAY_CYCLES) begin
          replay_index = 0;
          since_progress = 0;
        end
      end

      // Slot content is fixed at its first beat
      if (beat == 0 && (state == FRAME_LOCK || state == ACTIVE)) begin
        if (state == ACTIVE && replay_index >= 0 && replay_index < window_seq.size()) begin
          slot_flit = with_header(window_flit[replay_index], window_seq[replay_index], TYPE_DATA);
          replay_index++;
          if (replay_index >= window_seq.size())
            replay_index = -1;
        end else if (state == ACTIVE && traffic_on && window_seq.size() < WINDOW) begin
          slot_flit = tx_stream.build();
          tx_stream.accept(slot_flit, cycle);
          window_flit.push_back(slot_flit);
          window_seq.push_back(tx_seq);
          slot_flit = with_header(slot_flit, tx_seq, TYPE_DATA);
          tx_seq = tx_seq + 1;
        end else begin
          slot_flit = with_header('0, 8'h00, TYPE_NOP);
        end
        sent_ack = last_good;
        sent_ack_valid = ack_valid;
        nak_owed = 0;
      end

      case (state)
        LANE_TEST, TEST_WAIT: begin
          for (int p = 0; p < LANES; p++) begin
            for (int t = 0; t < 4; t++) begin
              tx_lane[4*p + t] = prbs[p][6];
              prbs[p] = {prbs[p][5:0], prbs[p][6] ^ prbs[p][5]};
            end
          end
        end
        DESKEW: tx_lane = int'(cycle % 16) == 0 ? stripe('1) : '0;
        FRAME_LOCK, ACTIVE: tx_lane = stripe(slot_flit[256*beat +: 256]);
        default: tx_lane = '0;
      endcase

      if (message_queue.size() > 0 && int'(cycle % 4) == 0) begin
        sb_tx_data = message_queue.pop_front();
        sb_tx_valid = 1;
      end
    end
  end

endmodule
