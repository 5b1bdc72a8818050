`timescale 1ns/1ps

module d2d_tb;

  import d2d_ref_model::*;

  // Cycles from a flit's beat 3 at the rx_lane pins to its CRC0 check with
  // no lane skew
  localparam int RX_CHECK_CYCLES = 4;
  localparam int WATCHDOG_CYCLES = 150000;
  localparam int AHB_TIMEOUT = 200;
  localparam int DESKEW_DEPTH = 2;
  localparam int MAX_SKEW = 4 * DESKEW_DEPTH - 1;
  // The partner's LOCKED takes 3 cycles from phy<m>_sb_rx to the partition,
  // which offers its first data slot no earlier, 8 cycles ahead of its beat 0.
  localparam int LOCKED_TO_DATA = 3 + 8;
  // A LINK_CTRL write whose address phase is in cycle A shows the bit to the
  // partition from A + RETRAIN_BIT_CYCLES. A retrain taken in cycle t puts
  // RETRAIN on phy<m>_sb_tx in t + TAKEN_TO_PIN. A message on phy<m>_sb_rx in
  // cycle q holds its flag in the state machine from q + PIN_TO_FLAG (3
  // cycles through the top, 1 to register the message, 1 for the flag), so
  // the TEST_WAIT cycle that acts on the partner's TEST_DONE is
  // q + PIN_TO_FLAG. A RETRAIN taken there starts LANE_TEST in
  // q + PIN_TO_FLAG, and an own retrain taken in t starts it in t + 1.
  // TEST_DONE is sent in cycle 163 of LANE_TEST and reaches phy<m>_sb_tx
  // TAKEN_TO_PIN cycles later.
  localparam int RETRAIN_BIT_CYCLES = MODULE_WRITE_CYCLE + 1;
  localparam int TAKEN_TO_PIN = 4;
  localparam int PIN_TO_FLAG = 5;
  localparam int LANE_TEST_TO_DONE = 163 + TAKEN_TO_PIN;

  // CLOCK AND RESET
  real period_ns;
  logic clk;
  logic core_rst_n;
  longint cycle;
  string test_name;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // DUT PINS
  logic [271:0] phy_tx_lane [4];
  logic [271:0] phy_rx_lane [4];
  logic [63:0]  phy_sb_tx_data [4];
  logic         phy_sb_tx_valid [4];
  logic [63:0]  phy_sb_rx_data [4];
  logic         phy_sb_rx_valid [4];
  logic         phy_park [4];
  logic [255:0] fab_tx_data [4];
  logic         fab_tx_valid [4];
  logic         fab_tx_ready [4];
  logic [255:0] fab_rx_data [4];
  logic         fab_rx_valid [4];
  logic         fab_rx_ready [4];

  logic        ahb_hsel;
  logic [31:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic [7:0]  scan_out;

  assign ahb_hready = ahb_hreadyout;

  d2d_adapter dut (
    .clk_core        (clk),
    .core_rst_n      (core_rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (8'h00),
    .scan_out        (scan_out),
    .phy0_tx_lane    (phy_tx_lane[0]),
    .phy0_rx_lane    (phy_rx_lane[0]),
    .phy0_sb_tx_data (phy_sb_tx_data[0]),
    .phy0_sb_tx_valid(phy_sb_tx_valid[0]),
    .phy0_sb_rx_data (phy_sb_rx_data[0]),
    .phy0_sb_rx_valid(phy_sb_rx_valid[0]),
    .phy0_park       (phy_park[0]),
    .phy1_tx_lane    (phy_tx_lane[1]),
    .phy1_rx_lane    (phy_rx_lane[1]),
    .phy1_sb_tx_data (phy_sb_tx_data[1]),
    .phy1_sb_tx_valid(phy_sb_tx_valid[1]),
    .phy1_sb_rx_data (phy_sb_rx_data[1]),
    .phy1_sb_rx_valid(phy_sb_rx_valid[1]),
    .phy1_park       (phy_park[1]),
    .phy2_tx_lane    (phy_tx_lane[2]),
    .phy2_rx_lane    (phy_rx_lane[2]),
    .phy2_sb_tx_data (phy_sb_tx_data[2]),
    .phy2_sb_tx_valid(phy_sb_tx_valid[2]),
    .phy2_sb_rx_data (phy_sb_rx_data[2]),
    .phy2_sb_rx_valid(phy_sb_rx_valid[2]),
    .phy2_park       (phy_park[2]),
    .phy3_tx_lane    (phy_tx_lane[3]),
    .phy3_rx_lane    (phy_rx_lane[3]),
    .phy3_sb_tx_data (phy_sb_tx_data[3]),
    .phy3_sb_tx_valid(phy_sb_tx_valid[3]),
    .phy3_sb_rx_data (phy_sb_rx_data[3]),
    .phy3_sb_rx_valid(phy_sb_rx_valid[3]),
    .phy3_park       (phy_park[3]),
    .fab0_tx_data    (fab_tx_data[0]),
    .fab0_tx_valid   (fab_tx_valid[0]),
    .fab0_tx_ready   (fab_tx_ready[0]),
    .fab0_rx_data    (fab_rx_data[0]),
    .fab0_rx_valid   (fab_rx_valid[0]),
    .fab0_rx_ready   (fab_rx_ready[0]),
    .fab1_tx_data    (fab_tx_data[1]),
    .fab1_tx_valid   (fab_tx_valid[1]),
    .fab1_tx_ready   (fab_tx_ready[1]),
    .fab1_rx_data    (fab_rx_data[1]),
    .fab1_rx_valid   (fab_rx_valid[1]),
    .fab1_rx_ready   (fab_rx_ready[1]),
    .fab2_tx_data    (fab_tx_data[2]),
    .fab2_tx_valid   (fab_tx_valid[2]),
    .fab2_tx_ready   (fab_tx_ready[2]),
    .fab2_rx_data    (fab_rx_data[2]),
    .fab2_rx_valid   (fab_rx_valid[2]),
    .fab2_rx_ready   (fab_rx_ready[2]),
    .fab3_tx_data    (fab_tx_data[3]),
    .fab3_tx_valid   (fab_tx_valid[3]),
    .fab3_tx_ready   (fab_tx_ready[3]),
    .fab3_rx_data    (fab_rx_data[3]),
    .fab3_rx_valid   (fab_rx_valid[3]),
    .fab3_rx_ready   (fab_rx_ready[3]),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp)
  );

  // REFERENCE MODEL
  reporter log;
  stream_model streams [4];
  register_model registers;
  crc_table crc;

  initial begin
    log = new();
    registers = new();
    crc = new();
    for (int s = 0; s < 4; s++)
      streams[s] = new(s, log);
    partner.tx_stream = streams[3];
    partner.rx_stream = streams[2];
    partner.crc = crc;
  end

  // LANE CHANNELS AND SIDEBAND
  // Channel s carries module s's lanes to module s^1.
  logic [3:0]   channel_latency [4];
  logic [407:0] channel_skew [4];
  logic [67:0]  channel_dead [4];
  logic [67:0]  channel_stuck [4];
  logic [271:0] channel_flip [4];
  logic [271:0] channel_noise [4];
  logic [67:0]  channel_run_arm [4];
  logic [67:0]  channel_run_done [4];
  logic [135:0] channel_run_slot [4];
  logic [3:0]   run_slots_seen [4][68]; // time slots at which forced runs reached the receiver
  int           run_last_slot [4][68];
  logic [67:0]  channel_failed [4];   // lanes the last lane test should also fail
  int           noise_period [4];
  logic [4:0]   sideband_latency [4];
  logic         sb_inject_valid [4];
  logic [63:0]  sb_inject_data [4];
  logic [271:0] channel_out [4];
  logic         sideband_valid [4];
  logic [63:0]  sideband_data [4];
  bit           sb_hold_on [4];         // hold back one opcode on its way to module m
  logic [7:0]   sb_hold_opcode [4];
  int           sb_held [4];

  for (genvar s = 0; s < 4; s++) begin : link
    d2d_lane_channel channel (
      .clk    (clk),
      .tx_lane(phy_tx_lane[s]),
      .rx_lane(channel_out[s]),
      .latency(channel_latency[s]),
      .skew   (channel_skew[s]),
      .dead   (channel_dead[s]),
      .stuck  (channel_stuck[s]),
      .flip   (channel_flip[s] | channel_noise[s]),
      .run_arm(channel_run_arm[s]),
      .run_done(channel_run_done[s]),
      .run_slot(channel_run_slot[s])
    );

    always @(negedge clk)
      for (int p = 0; p < LANES; p++)
        if (channel_run_done[s][p] === 1'b1) begin
          run_slots_seen[s][p][channel_run_slot[s][2*p +: 2]] = 1'b1;
          run_last_slot[s][p] = int'(channel_run_slot[s][2*p +: 2]);
        end

    d2d_sideband_link sideband (
      .clk         (clk),
      .latency     (sideband_latency[s]),
      .tx_valid    (phy_sb_tx_valid[s]),
      .tx_data     (phy_sb_tx_data[s]),
      .inject_valid(sb_inject_valid[s^1]),
      .inject_data (sb_inject_data[s^1]),
      .rx_valid    (sideband_valid[s]),
      .rx_data     (sideband_data[s])
    );

    // Random single-bit errors on the used lanes of the default map.
    always @(negedge clk) begin
      channel_noise[s] = '0;
      if (noise_period[s] > 0 && $urandom_range(noise_period[s] - 1) == 0)
        channel_noise[s][4 * physical_lane($urandom_range(63), MAP_NO_REPAIR) + $urandom_range(3)] = 1'b1;
    end
  end

  // LINK PARTNER
  // In chip_reset, module 2 trains with a bench partner that a chip reset
  // does not touch, and module 3 hears nothing.
  bit           partner_on;
  logic [271:0] partner_lane;
  logic         partner_sb_valid;
  logic [63:0]  partner_sb_data;
  logic         partner_in_valid;
  logic [63:0]  partner_in_data;

  d2d_sideband_link partner_sideband (
    .clk         (clk),
    .latency     (5'd4),
    .tx_valid    (phy_sb_tx_valid[2]),
    .tx_data     (phy_sb_tx_data[2]),
    .inject_valid(1'b0),
    .inject_data (64'h0),
    .rx_valid    (partner_in_valid),
    .rx_data     (partner_in_data)
  );

  d2d_link_partner partner (
    .clk        (clk),
    .cycle      (cycle),
    .enable     (partner_on),
    .rx_lane    (phy_tx_lane[2]),
    .tx_lane    (partner_lane),
    .sb_rx_valid(partner_in_valid),
    .sb_rx_data (partner_in_data),
    .sb_tx_valid(partner_sb_valid),
    .sb_tx_data (partner_sb_data)
  );

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      phy_rx_lane[m] = channel_out[m^1];
      phy_sb_rx_valid[m] = sideband_valid[m^1] & ~(sb_hold_on[m] & (sideband_data[m^1][63:56] == sb_hold_opcode[m]));
      phy_sb_rx_data[m] = sideband_data[m^1];
    end
    if (partner_on) begin
      phy_rx_lane[2] = partner_lane;
      phy_sb_rx_valid[2] = partner_sb_valid | sb_inject_valid[2];
      phy_sb_rx_data[2] = partner_sb_valid ? partner_sb_data : sb_inject_data[2];
      phy_rx_lane[3] = '0;
      phy_sb_rx_valid[3] = 1'b0;
      phy_sb_rx_data[3] = '0;
    end
  end

  initial begin
    partner_on = 0;
    for (int s = 0; s < 4; s++) begin
      channel_latency[s] = '0;
      channel_skew[s] = '0;
      channel_dead[s] = '0;
      channel_stuck[s] = '0;
      channel_flip[s] = '0;
      channel_run_arm[s] = '0;
      channel_failed[s] = '0;
      for (int p = 0; p < LANES; p++) begin
        run_slots_seen[s][p] = '0;
        run_last_slot[s][p] = -1;
      end
      noise_period[s] = 0;
      sideband_latency[s] = 5'd4;
      sb_inject_valid[s] = 1'b0;
      sb_inject_data[s] = '0;
      sb_hold_on[s] = 0;
      sb_hold_opcode[s] = '0;
      sb_held[s] = 0;
    end
  end

  always @(posedge clk)
    for (int m = 0; m < 4; m++)
      if (sb_hold_on[m] && sideband_valid[m^1] === 1'b1 && sideband_data[m^1][63:56] == sb_hold_opcode[m])
        sb_held[m]++;

  // BENCH STATE
  // Sampled on the rising edge, driven on the falling edge.
  bit     trace_flits;
  bit     tx_on [4];
  int     tx_gap [4];
  int     tx_beat [4];           // beat on fab tx, -1 idle
  int     tx_gap_count [4];
  flit_t  tx_flit [4];
  longint tx_accepts [4];
  int     rx_beat [4];           // beats of the current fab rx flit taken
  flit_t  rx_flit [4];
  longint rx_beats [4];
  bit     rx_hold [4];
  int     rx_random [4];         // percent of cycles with ready low
  logic   rx_ready_drive [4];
  bit     rx_stalled [4];
  logic [255:0] rx_stalled_data [4];
  bit     checks_on;
  bit     flit_count_on;
  counter_model flit_events [4];     // FLITS_RECEIVED increments of module m
  counter_model drop_events;         // SB_DROPPED increments
  bit     tx_block_check [4];
  bit     rx_block_check [4];
  longint lossable_until [4];
  int     delivered_base [4];    // flits delivered before the current run of the list
  longint tx_in_reset_from [4];  // the fabric presents a flit during a chip reset from this cycle on

  initial begin
    for (int m = 0; m < 4; m++) begin
      delivered_base[m] = 0;
      tx_on[m] = 0;
      tx_gap[m] = 0;
      tx_beat[m] = -1;
      tx_gap_count[m] = 0;
      tx_accepts[m] = 0;
      rx_beat[m] = 0;
      rx_beats[m] = 0;
      rx_hold[m] = 0;
      rx_random[m] = 0;
      rx_ready_drive[m] = 1'b1;
      rx_stalled[m] = 0;
      tx_block_check[m] = 0;
      rx_block_check[m] = 0;
      lossable_until[m] = -1;
      tx_in_reset_from[m] = 64'h7FFF_FFFF_FFFF_FFFF;
      fab_tx_valid[m] = 1'b0;
      fab_tx_data[m] = '0;
    end
    checks_on = 0;
    flit_count_on = 0;
    drop_events = new();
    for (int m = 0; m < 4; m++)
      flit_events[m] = new();
  end

  // FABRIC PORTS
  for (genvar m = 0; m < 4; m++) begin : fabric
    assign fab_rx_ready[m] = rx_ready_drive[m] & ~rx_hold[m];

    // TX handshake and beats
    always @(posedge clk) begin
      if (!core_rst_n && tx_beat[m] == 0 && cycle < tx_in_reset_from[m]) begin
        tx_beat[m] <= -1;
      end else if (tx_beat[m] == 0 && core_rst_n && fab_tx_valid[m] === 1'b1 && fab_tx_ready[m] === 1'b1) begin
        streams[m].accept(tx_flit[m], cycle);
        tx_accepts[m] <= tx_accepts[m] + 1;
        tx_beat[m] <= 1;
      end else if (tx_beat[m] >= 1 && tx_beat[m] < 7) begin
        tx_beat[m] <= tx_beat[m] + 1;
      end else if (tx_beat[m] == 7) begin
        tx_beat[m] <= -1;
        tx_gap_count[m] <= tx_gap[m];
      end else if (tx_beat[m] == -1 && tx_gap_count[m] > 0) begin
        tx_gap_count[m] <= tx_gap_count[m] - 1;
      end
      if (tx_block_check[m] && fab_tx_ready[m] === 1'b1)
        log.fail(cycle, $sformatf("fab%0d_tx_ready high while module %0d is in reset", m, m));
    end

    always @(negedge clk) begin
      if (tx_beat[m] == -1 && tx_gap_count[m] == 0 && tx_on[m] && (core_rst_n || cycle >= tx_in_reset_from[m])) begin
        tx_flit[m] = streams[m].build();
        tx_beat[m] = 0;
      end
      fab_tx_valid[m] = tx_beat[m] >= 0;
      fab_tx_data[m] = tx_beat[m] >= 0 ? tx_flit[m][256*tx_beat[m] +: 256] : '0;
    end

    // RX beats, hold rule and flit assembly
    always @(posedge clk) begin
      if (!core_rst_n) begin
        rx_beat[m] <= 0;
        rx_stalled[m] <= 0;
      end else if (checks_on) begin
        if (fab_rx_valid[m] !== 1'b0 && fab_rx_valid[m] !== 1'b1)
          log.fail(cycle, $sformatf("fab%0d_rx_valid unknown", m));
        if (rx_stalled[m] && (fab_rx_valid[m] !== 1'b1 || fab_rx_data[m] !== rx_stalled_data[m]))
          log.fail(cycle, $sformatf("fab%0d_rx beat %0d withdrawn or changed while ready was low", m, rx_beat[m]));
        if (rx_block_check[m] && fab_rx_valid[m] === 1'b1)
          log.fail(cycle, $sformatf("fab%0d_rx_valid high while module %0d is in reset", m, m));
        if (phy_park[m] === 1'b1 && fab_rx_valid[m] === 1'b1)
          log.fail(cycle, $sformatf("module %0d parked with fab%0d_rx_valid high", m, m));
        rx_stalled[m] <= fab_rx_valid[m] === 1'b1 && fab_rx_ready[m] !== 1'b1;
        rx_stalled_data[m] <= fab_rx_data[m];
        if (fab_rx_valid[m] === 1'b1 && fab_rx_ready[m] === 1'b1) begin
          rx_flit[m][256*rx_beat[m] +: 256] = fab_rx_data[m];
          rx_beats[m] <= rx_beats[m] + 1;
          if (rx_beat[m] == 7) begin
            streams[m^1].deliver(rx_flit[m], cycle);
            rx_beat[m] <= 0;
          end else begin
            rx_beat[m] <= rx_beat[m] + 1;
          end
        end
      end
    end

    always @(negedge clk)
      rx_ready_drive[m] = rx_random[m] == 0 || $urandom_range(99) >= rx_random[m];
  end

  // LOSS WINDOWS
  // A reset of either end lets the pair's streams lose what was accepted
  // before it, until a little after the partner has taken LINK_RESET.
  longint sb_seen_cycle [4][256];
  int     sb_seen_count [4][256];
  longint epoch_start [4];
  logic [7:0] last_ack [4];          // ack in the last framed flit from module m
  bit     ack_known [4];
  logic [7:0] last_first_seq [4];    // sequence of module m's last first send
  int     first_sends [4];           // first sends of module m since its epoch
  int     predicted_lost [4];        // window of module m when LINK_RESET reached it
  logic [55:0] test_done_payload [4][$];
  longint      test_done_cycle [4][$];
  logic [7:0]  pm_message_opcode [4][$];  // power manager messages on phy<m>_sb_tx
  longint      pm_message_cycle [4][$];

  initial
    for (int m = 0; m < 4; m++)
      for (int op = 0; op < 256; op++) begin
        sb_seen_cycle[m][op] = -1;
        sb_seen_count[m][op] = 0;
      end

  // A LINK_RESET request (payload bit 8 clear) starts a new epoch for the
  // pair. A reply changes nothing, so it is only counted.
  longint request_cycle [4];
  int     request_count [4];
  int     reply_count [4];
  longint locked_rx_cycle [4];       // partner's LOCKED at phy<m>_sb_rx

  initial
    for (int m = 0; m < 4; m++) begin
      request_cycle[m] = -1;
      request_count[m] = 0;
      reply_count[m] = 0;
      locked_rx_cycle[m] = -1;
    end

  // The window of module m that a request from its partner drops, as the
  // pins show it: first sends not yet covered by the partner's last ack.
  task automatic link_reset_epoch(int m, bit partner_ack_known, logic [7:0] partner_ack);
    if (first_sends[m] == 0)
      predicted_lost[m] = 0;
    else if (partner_ack_known)
      predicted_lost[m] = int'(8'(last_first_seq[m] - partner_ack));
    else
      predicted_lost[m] = first_sends[m];
    ack_known[m] = 0;
    ack_known[m^1] = 0;
    first_sends[m] = 0;
    first_sends[m^1] = 0;
    open_loss(m, cycle + 24);
    open_loss(m ^ 1, cycle + 24);
    epoch_start[m] = cycle;
    epoch_start[m^1] = cycle;
  endtask

  always @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (phy_sb_tx_valid[m] === 1'b1 && core_rst_n) begin
        sb_seen_cycle[m][phy_sb_tx_data[m][63:56]] = cycle;
        sb_seen_count[m][phy_sb_tx_data[m][63:56]]++;
        if (phy_sb_tx_data[m][63:56] == SB_TEST_DONE) begin
          test_done_payload[m].push_back(phy_sb_tx_data[m][55:0]);
          test_done_cycle[m].push_back(cycle);
        end
        if (phy_sb_tx_data[m][63:56] >= SB_SLEEP_REQ && phy_sb_tx_data[m][63:56] <= SB_WAKE_ACK) begin
          pm_message_opcode[m].push_back(phy_sb_tx_data[m][63:56]);
          pm_message_cycle[m].push_back(cycle);
        end
        if (phy_sb_tx_data[m][63:56] == SB_LINK_RESET && phy_sb_tx_data[m][8]) begin
          reply_count[m]++;
        end else if (phy_sb_tx_data[m][63:56] == SB_LINK_RESET) begin
          request_cycle[m] = cycle;
          request_count[m]++;
          // With the bench partner on, module 3's messages reach nobody
          if (!(partner_on && m == 3))
            link_reset_epoch(m ^ 1, ack_known[m], last_ack[m]);
        end
      end
      if (phy_sb_rx_valid[m] === 1'b1 && core_rst_n && phy_sb_rx_data[m][63:56] == SB_LOCKED)
        locked_rx_cycle[m] = cycle;
      if (cycle <= lossable_until[m])
        streams[m].reset_event();
    end
    // The bench partner of module 2 keeps running through a chip reset
    if (partner_on && partner_sb_valid === 1'b1 && partner_sb_data[63:56] == SB_LINK_RESET && !partner_sb_data[8])
      link_reset_epoch(2, partner.sent_ack_valid, partner.sent_ack);
  end

  function automatic void open_loss(int s, longint limit);
    streams[s].reset_event();
    if (limit > lossable_until[s])
      lossable_until[s] = limit;
  endfunction

  // TX PIN MONITORS
  // Each half of a flit carries its own CRC in the same place, so a window
  // four beats off passes both checks. The monitor therefore takes its slot
  // phase only from a DATA flit that carries this stream's payload, and then
  // follows the header of each DATA flit: first sends count up from 0 after
  // a link reset, and a replay repeats the sequence number of its first send.
  logic [19:0] monitor_map [4];
  bit     monitor_framed [4];
  int     monitor_phase [4];         // cycle % 8 of beat 7
  int     next_seq [4];
  int     seq_of [4][int];
  longint sent_cycle [4][int];
  bit     last_was_replay [4];
  longint nak_beat3 [4][$];
  longint replay_start [4][$];
  int     data_sends [4];
  bit     measure_latency [4];
  bit     monitor_resync [4];        // take the next first send's sequence as is
  int     latency_max;
  int     latency_count;
  longint locked_gap_min;            // partner's LOCKED at the rx pins to a DATA flit's beat 0
  longint data_starts [4][$];       // beat 0 of each DATA flit of module m, also one cut off on the lanes
  int     lane_serial [4][$];       // each framed DATA flit of module m, first sends and replays
  logic [7:0] lane_seq [4][$];
  longint lane_beat0 [4][$];

  initial begin
    latency_max = -1;
    locked_gap_min = 1 << 30;
    trace_flits = $test$plusargs("trace");
    latency_count = 0;
    for (int m = 0; m < 4; m++) begin
      monitor_map[m] = MAP_NO_REPAIR;
      monitor_framed[m] = 0;
      epoch_start[m] = 0;
      next_seq[m] = 0;
      ack_known[m] = 0;
      first_sends[m] = 0;
      predicted_lost[m] = -1;
      measure_latency[m] = 0;
      monitor_resync[m] = 0;
    end
  end

  // Module m's TX map is the partner's RX map in its last TEST_DONE, so the
  // monitor follows a lane that the partner's lane test failed, for example
  // one hit by bit errors that spill into the lane test.
  always @(posedge clk)
    for (int m = 0; m < 4; m++)
      if (phy_sb_rx_valid[m] === 1'b1 && core_rst_n && phy_sb_rx_data[m][63:56] == SB_TEST_DONE && !phy_sb_rx_data[m][20])
        monitor_map[m] = phy_sb_rx_data[m][19:0];

  for (genvar m = 0; m < 4; m++) begin : monitor
    beat_t history [8];
    int lane_of [64];

    always @(posedge clk) begin
      beat_t beat;
      flit_t flit;
      int serial;
      int seq;
      longint first_beat;
      for (int j = 0; j < 64; j++)
        lane_of[j] = physical_lane(j, monitor_map[m]);
      for (int b = 0; b < 256; b++)
        beat[b] = phy_tx_lane[m][4 * lane_of[b / 4] + b % 4];
      for (int k = 0; k < 7; k++)
        history[k] = history[k+1];
      history[7] = beat;
      if (!core_rst_n)
        monitor_framed[m] = 0;
      if (core_rst_n && (!monitor_framed[m] || int'(cycle % 8) == monitor_phase[m])) begin
        for (int k = 0; k < 8; k++)
          flit[256*k +: 256] = history[k];
        if (!$isunknown(flit) && crc.check_half(flit, 0) && crc.check_half(flit, 1)
            && (monitor_framed[m] || (flit[8*2 +: 2] == TYPE_DATA && payload_marked(flit) && payload_stream(flit) == m))) begin
          monitor_framed[m] = 1;
          monitor_phase[m] = int'(cycle % 8);
          if (trace_flits)
            $display("TRACE cycle %0d module %0d flit: seq %0d ack %0d flags %h byte3 %h bytes 4-7 %h", cycle - 7, m,
                     flit[7:0], flit[15:8], flit[23:16], flit[31:24], flit[63:32]);
          first_beat = cycle - 7;
          if (flit[8*2 +: 2] == TYPE_DATA && payload_marked(flit) && payload_stream(flit) == m) begin
            data_starts[m].push_back(first_beat);
            lane_serial[m].push_back(payload_serial(flit));
            lane_seq[m].push_back(flit[7:0]);
            lane_beat0[m].push_back(first_beat);
          end
          if (flit[8*2 + 4]) begin
            last_ack[m] = flit[15:8];
            ack_known[m] = 1;
          end
          if (flit[8*2 + 5])
            nak_beat3[m].push_back(cycle - 4);
          if (flit[8*2 +: 2] == TYPE_DATA && locked_rx_cycle[m] >= 0 && first_beat - locked_rx_cycle[m] < locked_gap_min)
            locked_gap_min = first_beat - locked_rx_cycle[m];
          // ACTIVE only once the partner's LOCKED of this training has arrived
          if (flit[8*2 +: 2] == TYPE_DATA && payload_marked(flit) && payload_stream(flit) == m
              && (locked_rx_cycle[m] <= sb_seen_cycle[m][SB_DESKEW_DONE] || first_beat < locked_rx_cycle[m] + LOCKED_TO_DATA))
            log.fail(cycle, $sformatf("module %0d sent DATA flit %0d in cycle %0d, before its partner's LOCKED could reach it (LOCKED at phy%0d_sb_rx in %0d, own DESKEW_DONE in %0d)",
                                      m, payload_serial(flit), first_beat, m, locked_rx_cycle[m], sb_seen_cycle[m][SB_DESKEW_DONE]));
          if (flit[8*2 +: 2] == TYPE_DATA && cycle > epoch_start[m] + 24) begin
            serial = payload_serial(flit);
            seq = flit[7:0];
            if (flit[8*3 +: 8] != 0)
              log.fail(cycle, $sformatf("module %0d sent DATA flit %0d with byte 3 = %h", m, serial, flit[8*3 +: 8]));
            if (!payload_marked(flit) || payload_stream(flit) != m) begin
              if (trace_flits)
                for (int k = 0; k < 8; k++)
                  $display("TRACE   beat %0d %h", k, flit[256*k +: 256]);
              log.fail(cycle, $sformatf("module %0d sent a DATA flit that its fabric never sent (bytes 4-7 %h)", m, flit[8*4 +: 32]));
            end else if (seq_of[m].exists(serial)) begin
              if (sent_cycle[m][serial] < epoch_start[m])
                log.fail(cycle, $sformatf("module %0d resent flit %0d after a link reset dropped its window", m, serial));
              else if (seq_of[m][serial] != seq)
                log.fail(cycle, $sformatf("module %0d replayed flit %0d with sequence %0d, first sent as %0d", m, serial, seq, seq_of[m][serial]));
              if (!last_was_replay[m])
                replay_start[m].push_back(first_beat);
              last_was_replay[m] = 1;
            end else begin
              if (monitor_resync[m])
                next_seq[m] = seq;
              monitor_resync[m] = 0;
              if (seq != next_seq[m])
                log.fail(cycle, $sformatf("module %0d sent flit %0d with sequence %0d, expected %0d", m, serial, seq, next_seq[m]));
              next_seq[m] = (seq + 1) % 256;
              last_first_seq[m] = 8'(seq);
              first_sends[m]++;
              seq_of[m][serial] = seq;
              sent_cycle[m][serial] = cycle;
              data_sends[m]++;
              // The partner takes the flit 4 cycles after beat 7 with no lane delay
              if (flit_count_on)
                flit_events[m ^ 1].add(cycle + FLIT_COUNT_DELAY, 1);
              last_was_replay[m] = 0;
              if (measure_latency[m] && streams[m].accept_cycle.exists(serial)) begin
                latency_count++;
                if (int'(first_beat - streams[m].accept_cycle[serial]) > latency_max)
                  latency_max = int'(first_beat - streams[m].accept_cycle[serial]);
              end
            end
          end else if (flit[8*2 +: 2] == TYPE_DATA) begin
            next_seq[m] = 0;
            last_was_replay[m] = 0;
          end else begin
            last_was_replay[m] = 0;
          end
        end else begin
          if (!$isunknown(flit) && flit[8*2 +: 2] == TYPE_DATA && payload_marked(flit) && payload_stream(flit) == m) begin
            data_starts[m].push_back(cycle - 7);
            if (trace_flits)
              $display("TRACE cycle %0d module %0d DATA flit %0d seq %0d with CRC0 %0d CRC1 %0d", cycle - 7, m,
                       payload_serial(flit), flit[7:0], crc.check_half(flit, 0), crc.check_half(flit, 1));
          end
          monitor_framed[m] = 0;
        end
      end
    end
  end

  // DESKEW MARKERS
  // Last cycle in which every used lane of phy<m>_tx_lane carried 4'b1111.
  longint marker_cycle [4];

  initial
    for (int m = 0; m < 4; m++)
      marker_cycle[m] = -1;

  always @(posedge clk)
    for (int m = 0; m < 4; m++) begin
      bit all_ones;
      all_ones = core_rst_n;
      for (int j = 0; j < 64; j++)
        if (phy_tx_lane[m][4 * physical_lane(j, monitor_map[m]) +: 4] !== 4'b1111)
          all_ones = 0;
      if (all_ones)
        marker_cycle[m] = cycle;
    end

  // Sequence numbers restart at 0 once the pair has exchanged LINK_RESET.
  always @(posedge clk)
    for (int m = 0; m < 4; m++)
      if (cycle == epoch_start[m] + 1)
        next_seq[m] = 0;

  // WATCHDOG
  always @(posedge clk)
    if (cycle == WATCHDOG_CYCLES) begin
      log.fail(cycle, "watchdog: the run did not end");
      finish_run();
    end

  // AHB-LITE MASTER
  typedef struct {
    bit          write;
    logic [31:0] address;
    logic [31:0] wdata;
    logic [2:0]  size;
    logic [31:0] rdata;
    bit          error;
    longint      address_cycle;    // cycle in which the address phase was taken
    longint      done;
    int          waits;
  } ahb_op_t;

  ahb_op_t ahb_ops [16];
  int      ahb_count;

  initial begin
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
  end

  // RESET WAITS
  // A module access may wait for its partition to leave reset after a chip
  // reset, or after a write clears the module's SOFT_RESET bit. The
  // partition is out of reset at most RESET_HOLD_CYCLES after core_rst_n is
  // sampled high or after the clearing write lands (64 gated edges, and the
  // reset pipeline and slice copy ahead of them), and the access then takes
  // its usual wait states. Every other access takes them exactly.
  localparam int RESET_HOLD_CYCLES = 72;
  longint     module_reset_end [4];      // last cycle module m may still hold an access
  logic [3:0] soft_reset_written;        // SOFT_RESET as last written with OKAY

  initial begin
    soft_reset_written = '0;
    for (int m = 0; m < 4; m++)
      module_reset_end[m] = -1;
  end

  always @(posedge clk)
    if (core_rst_n !== 1'b1) begin
      soft_reset_written = '0;
      for (int m = 0; m < 4; m++)
        module_reset_end[m] = cycle + 1 + RESET_HOLD_CYCLES;
    end

  task automatic check_waits(ahb_op_t op);
    int m;
    int expected;
    string kind;
    string answer;
    kind = "read";
    if (op.write)
      kind = "write";
    answer = "OKAY";
    if (op.error)
      answer = "ERROR";
    m = registers.module_of(op.address);
    expected = m >= 0 ? MODULE_WAIT_STATES : TOP_WAIT_STATES;
    if (op.error)
      expected = ERROR_WAIT_STATES;
    if (!op.error && m >= 0 && op.address_cycle <= module_reset_end[m]) begin
      if (op.waits < expected || op.done > module_reset_end[m] + expected + 1)
        log.fail(op.done, $sformatf("AHB %s %h with its address phase in cycle %0d took %0d wait states, expected %0d to end by cycle %0d after the reset",
                                    kind, op.address, op.address_cycle, op.waits, expected,
                                    module_reset_end[m] + expected + 1));
    end else if (op.waits != expected) begin
      log.fail(op.done, $sformatf("AHB %s %h answered %s after %0d wait states, expected %0d",
                                  kind, op.address, answer, op.waits, expected));
    end
    if (!op.error && op.write && op.address == REG_SOFT_RESET && op.size == 3'b010) begin
      for (m = 0; m < 4; m++)
        if (soft_reset_written[m] && !op.wdata[m])
          module_reset_end[m] = op.address_cycle + TOP_WRITE_CYCLE + RESET_HOLD_CYCLES;
      soft_reset_written = op.wdata[3:0];
    end
  endtask

  task automatic ahb_address(int index);
    if (index < ahb_count) begin
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = ahb_ops[index].address;
      ahb_hwrite = ahb_ops[index].write;
      ahb_hsize = ahb_ops[index].size;
    end else begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
    end
  endtask

  task automatic ahb_run();
    ahb_run_from(0);
  endtask

  // Runs ahb_ops[first..ahb_count-1] back to back; call it on a falling edge.
  task automatic ahb_run_from(int first);
    int address_index;
    int data_index;
    int waits;
    bit error_first;
    address_index = first;
    data_index = -1;
    waits = 0;
    error_first = 0;
    ahb_address(first);
    forever begin
      @(posedge clk);
      if (ahb_hreadyout === 1'b1) begin
        if (data_index >= 0) begin
          if (waits == 0)
            log.fail(cycle, $sformatf("AHB transfer to %h completed without a wait state", ahb_ops[data_index].address));
          ahb_ops[data_index].rdata = ahb_hrdata;
          ahb_ops[data_index].error = ahb_hresp === 1'b1;
          ahb_ops[data_index].done = cycle;
          ahb_ops[data_index].waits = waits;
          check_waits(ahb_ops[data_index]);
          if (ahb_hresp === 1'b1 && !error_first)
            log.fail(cycle, $sformatf("AHB ERROR at %h without its first cycle", ahb_ops[data_index].address));
          if (ahb_hresp !== 1'b1 && error_first)
            log.fail(cycle, $sformatf("AHB ERROR at %h ended with OKAY", ahb_ops[data_index].address));
        end
        error_first = 0;
        waits = 0;
        data_index = address_index < ahb_count ? address_index : -1;
        if (address_index < ahb_count) begin
          ahb_ops[address_index].address_cycle = cycle;
          address_index++;
        end
        @(negedge clk);
        ahb_address(address_index);
        if (data_index < 0)
          break;
        ahb_hwdata = ahb_ops[data_index].wdata;
      end else begin
        if (error_first)
          log.fail(cycle, "AHB ERROR response longer than two cycles");
        error_first = ahb_hresp === 1'b1 && data_index >= 0;
        waits++;
        if (waits > AHB_TIMEOUT) begin
          log.fail(cycle, $sformatf("AHB transfer to %h never completed", ahb_ops[data_index < 0 ? 0 : data_index].address));
          @(negedge clk);
          ahb_address(ahb_count);
          break;
        end
        @(negedge clk);
      end
    end
  endtask

  task automatic ahb_queue(bit write, logic [31:0] address, logic [31:0] wdata, logic [2:0] size = 3'b010);
    ahb_ops[ahb_count].write = write;
    ahb_ops[ahb_count].address = address;
    ahb_ops[ahb_count].wdata = wdata;
    ahb_ops[ahb_count].size = size;
    ahb_ops[ahb_count].error = 0;
    ahb_count++;
  endtask

  // Checks every finished transfer against the register model.
  task automatic ahb_check(string what);
    logic [31:0] value;
    logic [31:0] mask;
    bit error_expected;
    for (int i = 0; i < ahb_count; i++) begin
      error_expected = registers.access_error(ahb_ops[i].address, ahb_ops[i].size);
      if (ahb_ops[i].error != error_expected)
        log.fail(ahb_ops[i].done, $sformatf("%s: %s %h size %0d answered %s, expected %s", what,
                 ahb_ops[i].write ? "write" : "read", ahb_ops[i].address, ahb_ops[i].size,
                 ahb_ops[i].error ? "ERROR" : "OKAY", error_expected ? "ERROR" : "OKAY"));
      if (!ahb_ops[i].write && !ahb_ops[i].error) begin
        registers.predict(ahb_ops[i].address, value, mask);
        if ((ahb_ops[i].rdata & mask) !== (value & mask))
          log.fail(ahb_ops[i].done, $sformatf("%s: read %h gave %h, expected %h under mask %h", what,
                   ahb_ops[i].address, ahb_ops[i].rdata, value, mask));
      end
      if (ahb_ops[i].write)
        registers.write(ahb_ops[i].address, ahb_ops[i].wdata, ahb_ops[i].size);
    end
  endtask

  task automatic reg_read(logic [31:0] address, output logic [31:0] data);
    ahb_count = 0;
    ahb_queue(0, address, 0);
    ahb_run();
    data = ahb_ops[0].rdata;
    ahb_check("read");
  endtask

  task automatic reg_write(logic [31:0] address, logic [31:0] data);
    ahb_count = 0;
    ahb_queue(1, address, data);
    ahb_run();
    ahb_check("write");
  endtask

  task automatic reg_check(logic [31:0] address, string what);
    ahb_count = 0;
    ahb_queue(0, address, 0);
    ahb_run();
    ahb_check(what);
  endtask

  task automatic expect_field(logic [31:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask))
      log.fail(cycle, $sformatf("%s: register %h = %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  function automatic logic [31:0] module_reg(int m, int index);
    return module_address(m, index);
  endfunction

  // COMMON STEPS
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic chip_reset(int low_cycles);
    for (int s = 0; s < 4; s++)
      open_loss(s, cycle + low_cycles + 24);
    core_rst_n = 1'b0;
    for (int m = 0; m < 4; m++) begin
      tx_block_check[m] = 0;
      rx_block_check[m] = 0;
    end
    wait_cycles(low_cycles);
    registers.chip_reset();
    core_rst_n = 1'b1;
  endtask

  task automatic traffic(bit [3:0] mask, bit on);
    for (int m = 0; m < 4; m++)
      if (mask[m])
        tx_on[m] = on;
  endtask

  // Waits until PM_STATUS shows link_up for every module in the mask.
  task automatic wait_link(bit [3:0] mask, int timeout, string what, output bit up);
    logic [31:0] status;
    longint start;
    start = cycle;
    up = 0;
    while (cycle - start < timeout) begin
      reg_read(REG_PM_STATUS, status);
      up = 1;
      for (int m = 0; m < 4; m++)
        if (mask[m] && !status[8*m + 3])
          up = 0;
      if (up)
        return;
      wait_cycles(24);
    end
    log.fail(cycle, $sformatf("%s: link not up within %0d cycles (PM_STATUS %h)", what, timeout, status));
  endtask

  task automatic expect_link(bit [3:0] mask, int timeout, string what);
    bit up;
    wait_link(mask, timeout, what, up);
  endtask

  task automatic wait_queues_empty(int timeout, string what);
    logic [31:0] status;
    longint start;
    start = cycle;
    while (cycle - start < timeout) begin
      reg_read(REG_QUEUE_STATUS, status);
      if ((status & 32'h3F3F_3F3F) == 0)
        return;
      wait_cycles(16);
    end
    log.fail(cycle, $sformatf("%s: holding queues not drained within %0d cycles (QUEUE_STATUS %h)", what, timeout, status));
  endtask

  // Waits until the streams in the mask have delivered every required flit.
  task automatic wait_delivered(bit [3:0] mask, int timeout, string what);
    longint start;
    bit done;
    start = cycle;
    while (cycle - start < timeout) begin
      done = 1;
      for (int s = 0; s < 4; s++)
        if (mask[s] && (streams[s].required() > 0 || rx_beat[s^1] != 0 || tx_beat[s] > 0))
          done = 0;
      if (done)
        return;
      wait_cycles(8);
    end
    for (int s = 0; s < 4; s++)
      if (mask[s] && streams[s].required() > 0)
        log.fail(cycle, $sformatf("%s: %s has %0d flits outstanding after %0d cycles", what, streams[s].name,
                                  streams[s].required(), timeout));
  endtask

  task automatic flip_bits(int s, int count, int spacing);
    for (int i = 0; i < count; i++) begin
      channel_flip[s][4 * physical_lane($urandom_range(63), monitor_map[s]) + $urandom_range(3)] = 1'b1;
      @(negedge clk);
      channel_flip[s] = '0;
      wait_cycles(spacing - 1);
    end
  endtask

  task automatic counter(int m, int index, output int value);
    logic [31:0] data;
    reg_read(module_reg(m, index), data);
    value = data[15:0];
  endtask

  // Beats taken at each fab rx over a window, as bits per cycle.
  task automatic measure_throughput(int window, output int lowest);
    longint start [4];
    int bits;
    for (int m = 0; m < 4; m++)
      start[m] = rx_beats[m];
    wait_cycles(window);
    lowest = 1 << 30;
    for (int m = 0; m < 4; m++) begin
      bits = int'((rx_beats[m] - start[m]) * 256 / window);
      $display("INFO stream %0d->%0d: %0d bits per cycle over %0d cycles", m ^ 1, m, bits, window);
      if (bits < lowest)
        lowest = bits;
    end
  endtask

  // N0 of the first slot that can take a NAK whose flit had beat 3 at
  // module m's rx pins in cycle arrival: the slot decision in X-1 must come
  // after the CRC0 check, so X is at least the check cycle plus 2.
  function automatic longint decode_cycle(int m, longint arrival);
    longint check;
    longint offer;
    check = arrival + RX_CHECK_CYCLES;
    offer = check + 2;
    while (int'((offer + 8 + 7) % 8) != monitor_phase[m])
      offer++;
    return offer + 3;
  endfunction

  // One NAK from module m^1 and the replay it causes on module m.
  task automatic replay_after_error(int m, int latency, output int delta, output int figure, output bit seen);
    longint nak_cycle;
    longint start;
    int nak_count;
    int replay_count;
    seen = 0;
    nak_count = nak_beat3[m^1].size();
    replay_count = replay_start[m].size();
    flip_bits(m, 1, 1);
    start = cycle;
    while (cycle - start < 400 && replay_start[m].size() == replay_count)
      wait_cycles(1);
    if (nak_beat3[m^1].size() == nak_count || replay_start[m].size() == replay_count) begin
      log.fail(cycle, $sformatf("no NAK from module %0d or no replay on module %0d after a bit error", m ^ 1, m));
      return;
    end
    nak_cycle = nak_beat3[m^1][nak_count] + latency;
    delta = int'(replay_start[m][replay_count] - nak_cycle);
    figure = int'(replay_start[m][replay_count] - decode_cycle(m, nak_cycle));
    seen = 1;
  endtask

  // Flips one bit of beat b of a flit leaving module s, once the monitor
  // knows the slot phase.
  task automatic flip_beat(int s, int beat);
    longint start;
    start = cycle;
    while (!(monitor_framed[s] && int'((cycle + 7 - beat) % 8) == monitor_phase[s]) && cycle - start < 200)
      wait_cycles(1);
    if (!monitor_framed[s])
      log.fail(cycle, $sformatf("no slot phase known on module %0d, bit error not placed", s));
    flip_bits(s, 1, 1);
  endtask

  task automatic set_skew(int s, int lane, int bits);
    channel_skew[s][6*lane +: 6] = 6'(bits);
  endtask

  task automatic set_dead(int s, int lane, bit dead, bit level);
    channel_dead[s][lane] = dead;
    channel_stuck[s][lane] = level;
  endtask

  // Arms the forced runs of each pair once the pair has begun a lane test
  // after cycle since. Both ends have entered LANE_TEST within 16 cycles of
  // the pair's first LINK_RESET or RETRAIN, so 50 cycles after it the next
  // run of seven ones falls inside both count windows.
  // First LINK_RESET or RETRAIN of a pair since a cycle, -1 if none yet
  function automatic longint lane_test_message(int pair, longint since);
    longint message;
    logic [7:0] opcode;
    message = -1;
    for (int m = 2 * pair; m < 2 * pair + 2; m++)
      for (int k = 0; k < 2; k++) begin
        opcode = k == 0 ? SB_LINK_RESET : SB_RETRAIN;
        if (sb_seen_cycle[m][opcode] >= since && (message < 0 || sb_seen_cycle[m][opcode] < message))
          message = sb_seen_cycle[m][opcode];
      end
    return message;
  endfunction

  task automatic arm_runs(logic [67:0] lanes [4], longint since);
    longint start;
    longint message [2];
    bit armed [2];
    for (int pair = 0; pair < 2; pair++)
      armed[pair] = lanes[2 * pair] == 0 && lanes[2 * pair + 1] == 0;
    start = cycle;
    while (!(armed[0] && armed[1]) && cycle - start < 3000) begin
      for (int pair = 0; pair < 2; pair++) begin
        message[pair] = lane_test_message(pair, since);
        if (!armed[pair] && message[pair] >= 0 && cycle >= message[pair] + 50) begin
          channel_run_arm[2 * pair] = lanes[2 * pair];
          channel_run_arm[2 * pair + 1] = lanes[2 * pair + 1];
          armed[pair] = 1;
        end
      end
      @(negedge clk);
      for (int c = 0; c < 4; c++)
        channel_run_arm[c] = '0;
    end
    if (!(armed[0] && armed[1]))
      log.fail(cycle, "no lane test began, forced runs not placed");
  endtask

  // Holds the lanes given at 0 for a number of cycles from 60 cycles after
  // each pair's first LINK_RESET or RETRAIN since a cycle, inside both count
  // windows as for arm_runs. A hold of 4 cycles or more is a run of at least
  // 16 equal bits, which saturates the receiver's run-length counter.
  task automatic hold_lanes(logic [67:0] lanes [4], longint since, int cycles);
    longint start;
    longint message [2];
    bit done [2];
    for (int pair = 0; pair < 2; pair++)
      done[pair] = lanes[2 * pair] == 0 && lanes[2 * pair + 1] == 0;
    start = cycle;
    while (!(done[0] && done[1]) && cycle - start < 3000) begin
      for (int pair = 0; pair < 2; pair++) begin
        message[pair] = lane_test_message(pair, since);
        if (!done[pair] && message[pair] >= 0 && cycle == message[pair] + 60)
          for (int s = 2 * pair; s < 2 * pair + 2; s++) begin
            channel_dead[s] = channel_dead[s] | lanes[s];
            channel_stuck[s] = channel_stuck[s] & ~lanes[s];
          end
        if (!done[pair] && message[pair] >= 0 && cycle == message[pair] + 60 + cycles) begin
          for (int s = 2 * pair; s < 2 * pair + 2; s++)
            channel_dead[s] = channel_dead[s] & ~lanes[s];
          done[pair] = 1;
        end
      end
      @(negedge clk);
    end
    if (!(done[0] && done[1]))
      log.fail(cycle, "no lane test began, lanes not held");
  endtask

  // First TEST_DONE payload of module m sent after cycle since.
  function automatic bit first_test_done(int m, longint since, output logic [55:0] payload);
    foreach (test_done_cycle[m][i])
      if (test_done_cycle[m][i] >= since) begin
        payload = test_done_payload[m][i];
        return 1;
      end
    payload = '0;
    return 0;
  endfunction

  task automatic expect_test_done(int m, longint since, logic [20:0] mask, logic [20:0] value, string what);
    logic [55:0] payload;
    if (!first_test_done(m, since, payload))
      log.fail(cycle, $sformatf("%s: module %0d sent no TEST_DONE", what, m));
    else if ((payload[20:0] & mask) !== (value & mask))
      log.fail(cycle, $sformatf("%s: module %0d TEST_DONE payload %h, expected %h under mask %h", what, m,
                                payload[20:0], value, mask));
  endtask

  task automatic sideband_inject(int m, logic [63:0] message);
    sb_inject_data[m] = message;
    sb_inject_valid[m] = 1'b1;
    @(negedge clk);
    sb_inject_valid[m] = 1'b0;
  endtask

  task automatic wait_parked(int m, bit level, int timeout, string what);
    longint start;
    start = cycle;
    while (cycle - start < timeout) begin
      if (phy_park[m] === level)
        return;
      wait_cycles(1);
    end
    log.fail(cycle, $sformatf("%s: phy%0d_park not %0d within %0d cycles", what, m, level, timeout));
  endtask

  task automatic wait_sideband(int m, logic [7:0] opcode, longint since, int timeout, output longint seen);
    longint start;
    start = cycle;
    seen = -1;
    while (cycle - start < timeout) begin
      if (sb_seen_cycle[m][opcode] >= since) begin
        seen = sb_seen_cycle[m][opcode];
        return;
      end
      wait_cycles(1);
    end
  endtask

  // Offers count more flits on fab<m>_tx and waits until they are accepted.
  task automatic send_flits(int m, int count, int timeout, string what);
    longint target;
    longint start;
    target = tx_accepts[m] + count;
    start = cycle;
    tx_on[m] = 1;
    while (tx_accepts[m] + (tx_beat[m] == 0 ? 1 : 0) < target && cycle - start < timeout)
      wait_cycles(1);
    tx_on[m] = 0;
    while (tx_accepts[m] < target && cycle - start < timeout)
      wait_cycles(1);
    if (tx_accepts[m] < target)
      log.fail(cycle, $sformatf("%s: fab%0d_tx took %0d of %0d flits in %0d cycles", what, m,
                                count - int'(target - tx_accepts[m]), count, timeout));
  endtask

  // END OF RUN
  task automatic finish_run();
    for (int s = 0; s < 4; s++) begin
      streams[s].final_check(cycle);
      $display("INFO %s: %0d accepted, %0d delivered, %0d lost at resets", streams[s].name,
               streams[s].accepted, streams[s].delivered, streams[s].lost);
    end
    for (int m = 0; m < 4; m++)
      if (rx_beat[m] != 0)
        log.fail(cycle, $sformatf("fab%0d_rx ended inside a flit (%0d beats)", m, rx_beat[m]));
    if (locked_gap_min < (1 << 30))
      $display("INFO fewest cycles from a partner's LOCKED at the rx pins to a DATA flit: %0d", locked_gap_min);
    $display("FIGURE cycles %0d", cycle);
    if (log.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      foreach (log.first[i])
        $display("BENCH FAIL %s", log.first[i]);
      $display("BENCH FAIL test=%s: %0d errors", test_name, log.errors);
    end
    $finish;
  endtask

  task automatic require_traffic(int s, int minimum, string what);
    if (streams[s].delivered - delivered_base[s] < minimum)
      log.fail(cycle, $sformatf("%s: %s delivered %0d flits, at least %0d expected", what, streams[s].name,
                                streams[s].delivered - delivered_base[s], minimum));
  endtask

  task automatic end_traffic(int timeout, string what);
    traffic(4'hF, 0);
    wait_delivered(4'hF, timeout, what);
  endtask

  // TESTS
  task automatic check_bound(string name, int value, int low, int high);
    if (value < low || value > high)
      log.fail(cycle, $sformatf("%s = %0d, expected %0d to %0d", name, value, low, high));
  endtask

  task automatic wait_flit_start(int m, int beat, int timeout);
    longint start;
    start = cycle;
    while (!(rx_beat[m] == beat && fab_rx_valid[m] === 1'b1) && cycle - start < timeout)
      wait_cycles(1);
    if (!(rx_beat[m] == beat && fab_rx_valid[m] === 1'b1))
      log.fail(cycle, $sformatf("fab%0d_rx showed no beat %0d within %0d cycles", m, beat, timeout));
  endtask

  // The partition may still be held for a few cycles after the bit clears,
  // and an access to it then errs. Once it answers, it holds reset values.
  task automatic read_after_soft_reset(int m, int access, string what);
    longint start;
    int errors;
    start = cycle;
    errors = 0;
    do begin
      ahb_count = 0;
      ahb_queue(0, module_reg(m, REPLAY_TIMEOUT), 0);
      ahb_run();
      if (!ahb_ops[0].error && ahb_ops[0].rdata !== 32'd512)
        log.fail(cycle, $sformatf("%s: REPLAY_TIMEOUT read %h in cycle %0d after soft reset, expected 512", what,
                                  ahb_ops[0].rdata, access));
      errors += ahb_ops[0].error;
    end while (ahb_ops[0].error && cycle - start < 40);
    $display("INFO %s: access in cycle %0d after soft reset answered ERROR %0d times before OKAY", what, access, errors);
    if (ahb_ops[0].error)
      log.fail(cycle, $sformatf("%s: module %0d still answers ERROR 40 cycles after soft reset", what, m));
  endtask

  // Sets a module's soft reset bit, checks both fabric ports and the ERROR
  // answer while it is held, then clears it with a register access in the
  // cycle after (access 0), one cycle later (access 1), or pipelined behind
  // the clearing write in the first cycle after the bit cleared, a read
  // (access 2) or a write and its read-back (access 3).
  task automatic soft_reset_module(int m, int hold, int access, string what);
    longint start;
    reg_write(REG_SOFT_RESET, 32'(1 << m));
    registers.module_reset(m);
    open_loss(m, cycle + 1000000);
    open_loss(m ^ 1, cycle + 24);
    wait_cycles(1);
    tx_block_check[m] = 1;
    start = cycle;
    while (rx_beat[m] != 0 && cycle - start < 64)
      wait_cycles(1);
    wait_cycles(1);
    rx_block_check[m] = 1;
    ahb_count = 0;
    ahb_queue(0, module_reg(m, LINK_STATUS), 0);
    ahb_queue(1, module_reg(m, REPLAY_TIMEOUT), 32'h55);
    ahb_queue(0, module_reg(m ^ 1, REPLAY_TIMEOUT), 0);
    ahb_queue(0, REG_SOFT_RESET, 0);
    ahb_run();
    ahb_check({what, ", module held in soft reset"});
    wait_cycles(hold);
    tx_block_check[m] = 0;
    rx_block_check[m] = 0;
    if (access == 2) begin
      ahb_count = 0;
      ahb_queue(1, REG_SOFT_RESET, 0);
      ahb_queue(0, module_reg(m, REPLAY_TIMEOUT), 0);
      ahb_run();
      if (ahb_ops[1].address_cycle != ahb_ops[0].address_cycle + TOP_WRITE_CYCLE + 1)
        log.fail(cycle, $sformatf("%s: access to module %0d in cycle %0d, not the first cycle after the bit cleared in %0d", what,
                                  m, ahb_ops[1].address_cycle, ahb_ops[0].address_cycle + TOP_WRITE_CYCLE));
      registers.write(REG_SOFT_RESET, 0, 3'b010);
      $display("INFO %s: read in the first cycle after the bit cleared took %0d wait states", what, ahb_ops[1].waits);
      if (!ahb_ops[1].error && ahb_ops[1].rdata !== 32'd512)
        log.fail(cycle, $sformatf("%s: pipelined read after soft reset gave %h, expected 512", what, ahb_ops[1].rdata));
    end else if (access == 3) begin
      ahb_count = 0;
      ahb_queue(1, REG_SOFT_RESET, 0);
      ahb_queue(1, module_reg(m, REPLAY_TIMEOUT), 32'h0140 + 32'(m));
      ahb_queue(0, module_reg(m, REPLAY_TIMEOUT), 0);
      ahb_queue(0, module_reg(m, LINK_CTRL), 0);
      ahb_run();
      if (ahb_ops[1].address_cycle != ahb_ops[0].address_cycle + TOP_WRITE_CYCLE + 1)
        log.fail(cycle, $sformatf("%s: access to module %0d in cycle %0d, not the first cycle after the bit cleared in %0d", what,
                                  m, ahb_ops[1].address_cycle, ahb_ops[0].address_cycle + TOP_WRITE_CYCLE));
      ahb_check($sformatf("%s, write in the first cycle after soft reset", what));
      $display("INFO %s: write in the first cycle after the bit cleared took %0d wait states", what, ahb_ops[1].waits);
      reg_write(module_reg(m, REPLAY_TIMEOUT), 512);
    end else begin
      reg_write(REG_SOFT_RESET, 0);
      if (access == 1)
        wait_cycles(1);
      read_after_soft_reset(m, access, what);
      ahb_count = 0;
      ahb_queue(1, module_reg(m, REPLAY_TIMEOUT), 32'h0123);
      ahb_queue(0, module_reg(m, REPLAY_TIMEOUT), 0);
      ahb_queue(0, module_reg(m, LINK_CTRL), 0);
      ahb_run();
      ahb_check($sformatf("%s, access after soft reset", what));
    end
    lossable_until[m] = cycle + 24;
  endtask

  // The pins show a first send only once its beat 7 has left, while the flit
  // joined the window at T2 up to 15 cycles earlier. The count may therefore
  // exceed the window seen on the pins by two such flits, the flit finishing
  // on flit_in and one partly received flit.
  task automatic check_lost_flits(int m, string what);
    logic [31:0] data;
    reg_read(module_reg(m, LOST_FLITS), data);
    $display("INFO %s: module %0d LOST_FLITS %0d, window on the pins %0d", what, m, data[15:0], predicted_lost[m]);
    if (predicted_lost[m] < 0)
      log.fail(cycle, $sformatf("%s: no LINK_RESET reached module %0d", what, m));
    else
      check_bound($sformatf("%s: module %0d LOST_FLITS", what, m), int'(data[15:0]), predicted_lost[m], predicted_lost[m] + 4);
    reg_write(module_reg(m, LOST_FLITS), 0);
    expect_field(module_reg(m, LOST_FLITS), 32'hFFFF, 0, {what, ", LOST_FLITS after write"});
  endtask

  // WORKLOAD
  task automatic test_workload();
    int lowest;
    int delta;
    int figure;
    bit seen;
    traffic(4'hF, 1);
    chip_reset(16);
    checks_on = 1;
    expect_link(4'hF, 8000, "workload");
    wait_queues_empty(4000, "workload");
    wait_cycles(64);
    for (int m = 0; m < 4; m++)
      measure_latency[m] = 1;
    measure_throughput(2048, lowest);
    for (int m = 0; m < 4; m++)
      measure_latency[m] = 0;
    $display("FIGURE link_bits_per_cycle %0d", lowest);
    check_bound("link_bits_per_cycle", lowest, 256, 256);
    if (latency_count == 0) begin
      log.fail(cycle, "no DATA flit matched on phy tx lanes, tx latency not measured");
    end else begin
      $display("FIGURE tx_latency_cycles %0d", latency_max);
      check_bound("tx_latency_cycles", latency_max, 1, 7);
    end
    replay_after_error(0, channel_latency[1], delta, figure, seen);
    if (seen) begin
      $display("INFO NAK beat 3 at the rx pins to first replayed beat: %0d cycles", delta);
      $display("FIGURE replay_latency_cycles %0d", figure);
      check_bound("replay_latency_cycles", figure, 5, 5);
    end
    wait_cycles(300);
    end_traffic(3000, "workload");
    for (int s = 0; s < 4; s++)
      require_traffic(s, 300, "workload");
  endtask

  // R1: NAK ARRIVAL AT EVERY SLOT PHASE
  task automatic test_nak_phase();
    int delta [16];
    int figure [16];
    bit seen;
    int low;
    int high;
    int worst;
    int check_to_decode;
    low = 1 << 30;
    high = -1;
    worst = -1;
    check_to_decode = -1;
    for (int phase = 0; phase < 8; phase++) begin
      channel_latency[1] = 4'(phase);
      channel_latency[3] = 4'(7 - phase);
      traffic(4'hF, 1);
      chip_reset(16);
      checks_on = 1;
      expect_link(4'hF, 8000, $sformatf("nak_phase %0d", phase));
      wait_queues_empty(4000, "nak_phase");
      wait_cycles(40 + 3 * phase);
      for (int pair = 0; pair < 2; pair++) begin
        replay_after_error(2 * pair, int'(channel_latency[2 * pair + 1]), delta[2 * phase + pair], figure[2 * phase + pair], seen);
        if (seen) begin
          $display("INFO NAK arrival delay %0d on module %0d: replay %0d cycles after beat 3, %0d after decode",
                   int'(channel_latency[2 * pair + 1]), 2 * pair, delta[2 * phase + pair], figure[2 * phase + pair]);
          if (delta[2 * phase + pair] < low)
            low = delta[2 * phase + pair];
          if (delta[2 * phase + pair] > high)
            high = delta[2 * phase + pair];
          if (figure[2 * phase + pair] > worst)
            worst = figure[2 * phase + pair];
          // N0 is 5 cycles ahead of the first replayed beat, and the CRC0
          // check RX_CHECK_CYCLES after the NAK's beat 3 at the rx pins.
          check_bound($sformatf("wait from CRC0 check to N0 with NAK arrival delay %0d", int'(channel_latency[2 * pair + 1])),
                      delta[2 * phase + pair] - 5 - RX_CHECK_CYCLES, 5, 12);
          if (delta[2 * phase + pair] - 5 - RX_CHECK_CYCLES > check_to_decode)
            check_to_decode = delta[2 * phase + pair] - 5 - RX_CHECK_CYCLES;
          if (figure[2 * phase + pair] != 5)
            log.fail(cycle, $sformatf("NAK with arrival delay %0d: replay %0d cycles after decode, expected 5",
                                      int'(channel_latency[2 * pair + 1]), figure[2 * phase + pair]));
        end
        wait_cycles(120);
      end
      wait_cycles(100);
      traffic(4'hF, 0);
      wait_delivered(4'hF, 3000, "nak_phase");
    end
    // Eight arrival phases must land in eight consecutive cycles (CRC0
    // check plus 10 to 17), so no phase waits a slot longer than the others.
    if (high - low > 7)
      log.fail(cycle, $sformatf("replay start spans %0d to %0d cycles after the NAK, a slot was skipped", low, high));
    $display("INFO NAK beat 3 to replay: %0d to %0d cycles, so the CRC0 check is %0d cycles after beat 3",
             low, high, low - 10);
    if (worst >= 0)
      $display("FIGURE replay_latency_cycles %0d", worst);
    if (check_to_decode >= 0)
      $display("FIGURE crc0_to_n0_max_cycles %0d", check_to_decode);
    else
      log.fail(cycle, "no replay seen, wait from CRC0 check to N0 not measured");
    for (int s = 0; s < 4; s++)
      require_traffic(s, 100, "nak_phase");
  endtask

  // R2: DRAIN AFTER WAKE AND RETRAIN
  task automatic test_wake_drain();
    int lowest;
    int result;
    int count_before;
    int count_after;
    logic [31:0] status;
    int peak;
    traffic(4'hF, 1);
    chip_reset(16);
    checks_on = 1;
    expect_link(4'hF, 8000, "wake_drain");
    wait_queues_empty(4000, "wake_drain start");
    measure_throughput(1024, lowest);
    traffic(4'b0011, 0);
    wait_delivered(4'b0011, 2000, "before sleep");
    reg_write(REG_IDLE_THRESHOLD, 32);
    reg_write(REG_PM_CTRL, 32'b0011);
    wait_parked(0, 1, 3000, "sleep");
    wait_parked(1, 1, 3000, "sleep");
    wait_cycles(40);
    traffic(4'b0011, 1);
    wait_parked(0, 0, 3000, "wake by fabric traffic");
    peak = 0;
    for (int i = 0; i < 40 && phy_park[0] !== 1'b1; i++) begin
      reg_read(REG_QUEUE_STATUS, status);
      if (status[5:0] > peak)
        peak = status[5:0];
      wait_cycles(16);
    end
    $display("INFO holding queue 0 peaked at %0d flits during wake", peak);
    check_bound("queue 0 peak during wake", peak, 8, QUEUE_FLITS);
    expect_link(4'b0011, 8000, "wake");
    wait_queues_empty(4000, "drain after wake");
    measure_throughput(1024, result);
    if (result < lowest)
      lowest = result;
    reg_write(REG_PM_CTRL, 0);
    counter(0, RETRAINS, count_before);
    reg_write(module_reg(0, LINK_CTRL), 32'h0801);
    wait_cycles(40);
    expect_link(4'b0011, 8000, "retrain");
    wait_queues_empty(4000, "drain after retrain");
    measure_throughput(1024, result);
    if (result < lowest)
      lowest = result;
    counter(0, RETRAINS, count_after);
    if (count_after <= count_before)
      log.fail(cycle, $sformatf("module 0 RETRAINS did not count the software retrain (%0d before, %0d after)", count_before, count_after));
    $display("FIGURE link_bits_per_cycle %0d", lowest);
    check_bound("link_bits_per_cycle after drain", lowest, 256, 256);
    end_traffic(4000, "wake_drain");
    for (int s = 0; s < 4; s++)
      require_traffic(s, 100, "wake_drain");
  endtask

  // R3: FABRIC RX BACKPRESSURE
  task automatic test_rx_stall();
    int count_before;
    int count_after;
    longint start;
    traffic(4'hF, 1);
    chip_reset(16);
    checks_on = 1;
    expect_link(4'hF, 8000, "rx_stall");
    wait_queues_empty(4000, "rx_stall");
    rx_random[2] = 30;
    rx_random[3] = 30;
    for (int length = 1; length <= 12; length++) begin
      for (int beat = 0; beat < 8; beat++) begin
        wait_flit_start(length % 2, beat, 200);
        rx_hold[length % 2] = 1;
        wait_cycles(length);
        rx_hold[length % 2] = 0;
        wait_cycles(1 + $urandom_range(4));
      end
    end
    tx_gap[0] = 20;
    tx_gap[1] = 20;
    wait_cycles(60);
    for (int length = 1; length <= 12; length++) begin
      start = cycle;
      while (!(fab_rx_valid[length % 2] === 1'b0 && rx_beat[length % 2] == 0) && cycle - start < 200)
        wait_cycles(1);
      if (fab_rx_valid[length % 2] !== 1'b0)
        log.fail(cycle, $sformatf("fab%0d_rx never idle between spaced flits", length % 2));
      rx_hold[length % 2] = 1;
      wait_cycles(length);
      rx_hold[length % 2] = 0;
      wait_cycles(3);
    end
    tx_gap[0] = 0;
    tx_gap[1] = 0;
    wait_cycles(100);
    counter(1, NAKS_SENT, count_before);
    rx_hold[1] = 1;
    wait_cycles(300);
    rx_hold[1] = 0;
    wait_cycles(300);
    counter(1, NAKS_SENT, count_after);
    if (count_after <= count_before)
      log.fail(cycle, "a 300-cycle fab1_rx stall under full traffic caused no NAK");
    rx_random[2] = 0;
    rx_random[3] = 0;
    end_traffic(4000, "rx_stall");
    for (int s = 0; s < 4; s++)
      require_traffic(s, 100, "rx_stall");
  endtask

  // NAK AFTER A FABRIC STALL
  // Pair 0/1 with 1-cycle lanes and the replay timers off. An in-order flit
  // whose beat 7 reaches phy1_rx_lane in cycle r and finds no room is checked
  // in r+4, and its NAK rides in the header of the first slot whose T3 (X+6)
  // comes after that, so the NAK's beat 3 leaves phy1_tx_lane by r+17 and
  // reaches phy0_rx_lane by r+18. The replay's first beat leaves phy0_tx_lane
  // at most 21 cycles later, and the replayed in-order flit has its beat 7 at
  // phy1_rx_lane by r+47.
  localparam int STALL_ROUND_TRIP = 47;
  // From beat 7 at the rx pins: the CRC1 check 4 cycles later, then the
  // flit's 8 beats and the output register at a beat a cycle.
  localparam int STALL_DELIVERY = 16;

  // Once fab1_rx_ready is high from cycle T, the FIFO frees a beat a cycle, so
  // a flit whose beat 0 reaches the pins in T or later finds room. The last
  // flit dropped therefore has its beat 7 before T+7, the replay that its NAK
  // starts brings the oldest flit within a round trip of it, and the rest
  // follow at one flit every 8 cycles.
  function automatic longint stall_bound(longint ready_cycle, int flits);
    return ready_cycle + 7 + STALL_ROUND_TRIP + 8 * (flits - 1) + STALL_DELIVERY;
  endfunction

  // Arrivals at phy1_rx_lane of the flit with sequence seq while fab1_rx_ready
  // was low from cycle first to cycle last: sure counts those whose 8 beats
  // all arrived from first + 8 on, after the FIFO had filled, and overlap
  // those that overlap either end of the stall.
  task automatic stall_arrivals(logic [7:0] seq, longint first, longint last, output int sure, output int overlap);
    longint beat0;
    sure = 0;
    overlap = 0;
    foreach (lane_seq[0][i])
      if (lane_seq[0][i] == seq) begin
        beat0 = lane_beat0[0][i] + channel_latency[0];
        if (beat0 >= first + 8 && beat0 + 7 <= last)
          sure++;
        else if (beat0 + 7 >= first - 8 && beat0 <= last)
          overlap++;
      end
  endtask

  function automatic int nak_flags(int m, longint since);
    int count;
    count = 0;
    foreach (nak_beat3[m][i])
      if (nak_beat3[m][i] >= since)
        count++;
    return count;
  endfunction

  // Every NAK flag from module 1 reaches module 0 with good CRCs and starts
  // a replay of its own, because two NAKs are at least a round trip apart and
  // no timer runs.
  task automatic check_stall_counters(int counts_start [3], int counts_end [3], int expected_low, int expected_high, longint since, string what);
    int counts [3];
    int flags;
    for (int k = 0; k < 3; k++)
      counts[k] = counts_end[k] - counts_start[k];
    flags = nak_flags(1, since);
    $display("INFO %s: module 1 NAKS_SENT %0d (NAK flags on phy1_tx_lane %0d, in-order flits without room %0d to %0d), module 0 NAKS_RECEIVED %0d, REPLAYS %0d",
             what, counts[0], flags, expected_low, expected_high, counts[1], counts[2]);
    check_bound({what, ": module 1 NAKS_SENT against the in-order flits that found no room"}, counts[0], expected_low, expected_high);
    check_bound({what, ": module 1 NAK flags on phy1_tx_lane against NAKS_SENT"}, flags, counts[0], counts[0]);
    check_bound({what, ": module 0 NAKS_RECEIVED against module 1 NAKS_SENT"}, counts[1], counts[0], counts[0]);
    check_bound({what, ": module 0 REPLAYS against NAKS_RECEIVED"}, counts[2], counts[1], counts[1]);
  endtask

  task automatic snapshot_stall_counters(output int naks [3]);
    counter(1, NAKS_SENT, naks[0]);
    counter(0, NAKS_RECEIVED, naks[1]);
    counter(0, REPLAYS, naks[2]);
  endtask

  // Input A: fab1_rx_ready low for 400 cycles, 40 flits offered on fab0_tx
  // in its first cycle. Flit 0 fills the empty FIFO, so flit 1 is the
  // in-order flit of the whole stall, and its first send, which leaves the
  // lanes well after first + 8, finds no room either.
  task automatic stall_with_timers_off();
    int counts_start [3];
    int counts_end [3];
    int sure;
    int overlap;
    int first_serial;
    int delivered_start;
    int accepted_start;
    longint stall_start;
    longint ready_cycle;
    longint bound;
    logic [7:0] seq;
    string what;
    what = "40 flits into a 400-cycle fab1_rx stall, replay timers off";
    for (int m = 0; m < 4; m++)
      reg_write(module_reg(m, REPLAY_TIMEOUT), 0);
    snapshot_stall_counters(counts_start);
    first_serial = streams[0].next_serial;
    delivered_start = streams[0].delivered;
    accepted_start = streams[0].accepted;
    stall_start = cycle;
    rx_hold[1] = 1;
    fork
      send_flits(0, 40, 4000, what);
      begin
        wait_cycles(400);
        rx_hold[1] = 0;
        ready_cycle = cycle;
        bound = stall_bound(ready_cycle, 40 - (streams[0].delivered - delivered_start));
        while ((streams[0].required() > 0 || streams[0].accepted - accepted_start < 40) && cycle < bound)
          wait_cycles(1);
        if (streams[0].required() > 0 || streams[0].accepted - accepted_start < 40)
          log.fail(cycle, $sformatf("%s: module 1 delivered %0d of the %0d flits that module 0 accepted (of 40 offered) by cycle %0d, %0d cycles after fab1_rx_ready rose in %0d",
                                    what, streams[0].delivered - delivered_start, streams[0].accepted - accepted_start,
                                    bound, bound - ready_cycle, ready_cycle));
        else
          $display("INFO %s: every flit delivered %0d cycles after fab1_rx_ready rose, bound %0d", what, cycle - ready_cycle, bound - ready_cycle);
        snapshot_stall_counters(counts_end);
        // A timer brings back a link that the missing NAKs left hanging
        for (int m = 0; m < 4; m++)
          reg_write(module_reg(m, REPLAY_TIMEOUT), 512);
      end
    join
    wait_delivered(4'b0001, 20000, {what, ", recovery"});
    seq = 8'h00;
    foreach (lane_serial[0][i])
      if (lane_serial[0][i] == first_serial + 1)
        seq = lane_seq[0][i];
    stall_arrivals(seq, stall_start, ready_cycle - 1, sure, overlap);
    check_stall_counters(counts_start, counts_end, sure, sure + overlap, stall_start, what);
  endtask

  // Input B: module 0 keeps its replay timer of 512 cycles and fab1_rx_ready
  // is low for 200 cycles of every 300, with 60 flits from module 0. A
  // window of 100 ready cycles moves at least 6 flits (beat 7 from T+54 on,
  // every 8 cycles, up to T+99), and flit 0 waits in the FIFO over the first
  // stall, so the last of the 60 is committed in the tenth window and leaves
  // early in the eleventh.
  localparam int STALL_PERIOD = 300;
  localparam int STALL_LOW = 200;

  task automatic periodic_stalls();
    int counts_start [3];
    int counts_end [3];
    int sure;
    int overlap;
    int total_sure;
    int total_overlap;
    int accepted_start;
    longint start;
    longint bound;
    longint stall_first [$];
    longint stall_last [$];
    logic [7:0] stall_seq [$];
    string what;
    what = "60 flits into fab1_rx stalls of 200 cycles every 300, replay timer 512";
    for (int m = 0; m < 4; m++)
      reg_write(module_reg(m, REPLAY_TIMEOUT), m == 0 ? 512 : 0);
    snapshot_stall_counters(counts_start);
    accepted_start = streams[0].accepted;
    start = cycle;
    bound = start + STALL_PERIOD * 10 + STALL_LOW + STALL_DELIVERY;
    fork
      send_flits(0, 60, 8000, what);
      begin
        wait_cycles(1);
        while ((streams[0].required() > 0 || streams[0].accepted - accepted_start < 60) && cycle < bound) begin
          rx_hold[1] = 1;
          stall_first.push_back(cycle);
          wait_cycles(STALL_LOW);
          rx_hold[1] = 0;
          stall_last.push_back(cycle - 1);
          stall_seq.push_back(8'(last_ack[1] + 1));
          for (int i = 0; i < STALL_PERIOD - STALL_LOW && (streams[0].required() > 0 || streams[0].accepted - accepted_start < 60); i++)
            wait_cycles(1);
        end
        if (streams[0].required() > 0 || streams[0].accepted - accepted_start < 60)
          log.fail(cycle, $sformatf("%s: module 1 delivered %0d of the 60 flits by cycle %0d, %0d cycles after the first stall began",
                                    what, streams[0].accepted - accepted_start - streams[0].required(), cycle, cycle - start));
        else
          $display("INFO %s: every flit delivered %0d cycles after the first stall began, bound %0d", what, cycle - start, bound - start);
        snapshot_stall_counters(counts_end);
        rx_hold[1] = 0;
      end
    join
    wait_delivered(4'b0001, 20000, {what, ", recovery"});
    // The in-order flit of a stall is the one after the last flit that
    // module 1 acked by its end.
    total_sure = 0;
    total_overlap = 0;
    foreach (stall_first[k]) begin
      stall_arrivals(stall_seq[k], stall_first[k], stall_last[k], sure, overlap);
      total_sure += sure;
      total_overlap += overlap;
    end
    check_stall_counters(counts_start, counts_end, total_sure, total_sure + total_overlap, start, what);
    for (int m = 0; m < 4; m++)
      reg_write(module_reg(m, REPLAY_TIMEOUT), 512);
  endtask

  task automatic test_nak_after_stall();
    channel_latency[0] = 4'd1;
    channel_latency[1] = 4'd1;
    chip_reset(16);
    checks_on = 1;
    expect_link(4'hF, 8000, "nak_after_stall");
    // Both lane monitors need a DATA flit to frame on
    send_flits(0, 2, 3000, "nak_after_stall");
    send_flits(1, 2, 3000, "nak_after_stall");
    wait_delivered(4'b0011, 3000, "nak_after_stall");
    wait_cycles(100);
    stall_with_timers_off();
    wait_cycles(100);
    periodic_stalls();
    require_traffic(0, 100, "nak_after_stall");
    channel_latency[0] = 4'd0;
    channel_latency[1] = 4'd0;
    chip_reset(16);
    expect_link(4'hF, 8000, "nak_after_stall, lanes back to 0 cycles");
  endtask

  // Writes SOFT_RESET as it stands in the model with the bits given. A
  // module newly in reset may lose every flit it accepted until it trains
  // again, and its partner the window that the link-reset drops.
  task automatic write_soft_reset(logic [3:0] bits);
    for (int m = 0; m < 4; m++)
      if (bits[m] && !registers.soft_reset[m]) begin
        open_loss(m, cycle + 1000000);
        open_loss(m ^ 1, cycle + 24);
      end
    reg_write(REG_SOFT_RESET, 32'(bits));
    for (int m = 0; m < 4; m++)
      if (bits[m])
        registers.module_reset(m);
  endtask

  // After the resets of the modules in the mask have ended and their links
  // are up: flits accepted from now on must arrive.
  task automatic end_loss(bit [3:0] mask);
    for (int m = 0; m < 4; m++)
      if (mask[m])
        lossable_until[m] = cycle + 24;
  endtask

  task automatic snapshot_locked(output int count [4]);
    for (int m = 0; m < 4; m++)
      count[m] = sb_seen_count[m][SB_LOCKED];
  endtask

  // Each module of the pair trained exactly once since the snapshot.
  task automatic expect_one_training(int pair, int count [4], string what);
    for (int m = 2 * pair; m < 2 * pair + 2; m++)
      if (sb_seen_count[m][SB_LOCKED] - count[m] != 1)
        log.fail(cycle, $sformatf("%s: module %0d sent LOCKED %0d times, expected once", what, m,
                                  sb_seen_count[m][SB_LOCKED] - count[m]));
  endtask

  // Cycles with fab0_tx_ready high while watched
  bit     ready_watch;
  longint ready_high [$];
  longint accept_seen [$];

  initial ready_watch = 0;

  always @(posedge clk)
    if (ready_watch) begin
      if (fab_tx_ready[0] === 1'b1)
        ready_high.push_back(cycle);
      if (tx_beat[0] == 0 && fab_tx_valid[0] === 1'b1 && fab_tx_ready[0] === 1'b1)
        accept_seen.push_back(cycle);
    end

  function automatic string first_flit(longint accepted, longint cleared);
    if (accepted < 0)
      return "no fab0_tx flit taken in the 40 cycles after";
    return $sformatf("first fab0_tx flit taken %0d cycles after", accepted - cleared);
  endfunction

  // Soft reset pulses of module 0 shorter than a flit, with pair 0/1 in
  // traffic both ways, first at full rate and then with spaced flits. The bit
  // is set, an access to module 0 gets ERROR, the bit is cleared, and a read
  // of module 0 is pipelined behind the clearing write, so its address phase
  // is the first cycle after the bit cleared. fab0_tx keeps a flit waiting
  // whenever ready is low. A pulse that ended before both fabric ports
  // reached a flit boundary has no effect: no LINK_RESET and no lost flit,
  // and module 0 keeps its registers. A pulse that took effect is followed by
  // a link-reset, and the read waits for the partition and gives reset values.
  task automatic short_soft_resets_in_traffic();
    int applied [2];
    int requests;
    longint set_cycle;
    longint clear_cycle;
    longint first_accept;
    string what;
    for (int spacing = 0; spacing < 2; spacing++) begin
      applied[spacing] = 0;
      tx_gap[0] = spacing ? 12 : 0;
      tx_gap[1] = spacing ? 12 : 0;
      traffic(4'b0011, 1);
      wait_cycles(100);
      for (int offset = 0; offset < 8; offset++) begin
        what = $sformatf("soft reset pulse of module 0, %s traffic, offset %0d", spacing ? "spaced" : "full", offset);
        reg_write(module_reg(0, REPLAY_TIMEOUT), 600);
        wait_flit_start(0, spacing ? 0 : offset, 200);
        if (spacing)
          wait_cycles(2 * offset);
        requests = request_count[0];
        ready_high.delete();
        accept_seen.delete();
        ready_watch = 1;
        ahb_count = 0;
        ahb_queue(1, REG_SOFT_RESET, 32'h1);
        ahb_queue(0, module_reg(0, LINK_STATUS), 0);
        ahb_queue(1, REG_SOFT_RESET, 32'h0);
        ahb_queue(0, module_reg(0, REPLAY_TIMEOUT), 0);
        ahb_queue(0, module_reg(1, REPLAY_TIMEOUT), 0);
        ahb_run();
        wait_cycles(40);
        ready_watch = 0;
        set_cycle = ahb_ops[0].address_cycle + TOP_WRITE_CYCLE;
        clear_cycle = ahb_ops[2].address_cycle + TOP_WRITE_CYCLE;
        if (ahb_ops[3].address_cycle != clear_cycle + 1)
          log.fail(cycle, $sformatf("%s: read of module 0 in cycle %0d, not the first cycle after the bit cleared in %0d", what,
                                    ahb_ops[3].address_cycle, clear_cycle));
        if (!ahb_ops[1].error)
          log.fail(ahb_ops[1].done, $sformatf("%s: access to module 0 while its bit was set answered OKAY", what));
        for (int i = 3; i < 5; i++)
          if (ahb_ops[i].error)
            log.fail(ahb_ops[i].done, $sformatf("%s: access %0d after the clearing write answered ERROR", what, i));
        if (ahb_ops[4].rdata !== registers.replay_timeout[1])
          log.fail(ahb_ops[4].done, $sformatf("%s: module 1 REPLAY_TIMEOUT read %h", what, ahb_ops[4].rdata));
        foreach (ready_high[i])
          if (ready_high[i] >= set_cycle + 3 && ready_high[i] <= clear_cycle + 2)
            log.fail(ready_high[i], $sformatf("%s: fab0_tx_ready high while the bit was set (set in %0d, cleared in %0d)", what,
                                              set_cycle, clear_cycle));
        first_accept = -1;
        foreach (accept_seen[i])
          if (first_accept < 0 && accept_seen[i] > clear_cycle)
            first_accept = accept_seen[i];
        wait_cycles(110);
        if (request_count[0] != requests) begin
          applied[spacing]++;
          registers.module_reset(0);
          $display("INFO %s (bit cleared in cycle %0d) took effect, %s", what, clear_cycle, first_flit(first_accept, clear_cycle));
          if (ahb_ops[3].rdata !== 32'd512)
            log.fail(ahb_ops[3].done, $sformatf("%s: module 0 REPLAY_TIMEOUT read %h after a reset that took effect, expected 512", what,
                                                ahb_ops[3].rdata));
          expect_link(4'b0011, 8000, what);
          end_loss(4'b0011);
          check_lost_flits(1, what);
        end else begin
          $display("INFO %s (bit cleared in cycle %0d) had no effect, %s", what, clear_cycle, first_flit(first_accept, clear_cycle));
          if (ahb_ops[3].rdata !== 32'd600)
            log.fail(ahb_ops[3].done, $sformatf("%s: module 0 REPLAY_TIMEOUT read %h after a pulse without effect, expected 600", what,
                                                ahb_ops[3].rdata));
          expect_field(REG_PM_STATUS, 32'h0808, 32'h0808, {what, ": link up on both modules"});
        end
      end
      $display("INFO %0d of 8 soft reset pulses in %s traffic took effect", applied[spacing], spacing ? "spaced" : "full");
    end
    if (applied[1] == 0)
      log.fail(cycle, "no soft reset pulse took effect in spaced traffic, so no reset under traffic ended with an access");
    reg_write(module_reg(0, REPLAY_TIMEOUT), 512);
    tx_gap[0] = 0;
    tx_gap[1] = 0;
  endtask

  // Resets that meet the link-reset handshake, on pair 0/1
  task automatic soft_reset_cases();
    longint start;
    int requests [4];
    int replies [4];
    int locked [4];
    int wakes [4];
    string what;
    // Both fabric ports of pair 0/1 are quiet here, so each set bit reaches
    // a flit boundary at once and takes effect.
    traffic(4'b0011, 0);
    wait_delivered(4'b0011, 3000, "before the short soft resets");
    // Set and cleared twice within 40 cycles: the 64-edge hold keeps the
    // partition in reset throughout, so it sends one request.
    what = "soft reset 0 set and cleared twice";
    requests[0] = request_count[0];
    snapshot_locked(locked);
    start = cycle;
    write_soft_reset(4'b0001);
    write_soft_reset(4'b0000);
    write_soft_reset(4'b0001);
    write_soft_reset(4'b0000);
    $display("INFO %s in %0d cycles", what, cycle - start);
    check_bound({what, ": cycles"}, int'(cycle - start), 1, 40);
    expect_link(4'b0011, 8000, what);
    end_loss(4'b0011);
    check_bound({what, ": LINK_RESET requests of module 0"}, request_count[0] - requests[0], 1, 1);
    expect_one_training(0, locked, what);
    check_lost_flits(1, what);
    wait_cycles(200);
    // Reset again once the request has left and before the reply is back:
    // the reply is lost in the reset, and the second request gets its own.
    what = "soft reset 0 again before the reply";
    requests[0] = request_count[0];
    replies[1] = reply_count[1];
    write_soft_reset(4'b0001);
    wait_cycles(20);
    start = cycle;
    write_soft_reset(4'b0000);
    while (request_count[0] == requests[0] && cycle - start < 400)
      wait_cycles(1);
    snapshot_locked(locked);
    start = cycle;
    write_soft_reset(4'b0001);
    write_soft_reset(4'b0000);
    if (reply_count[1] != replies[1])
      log.fail(cycle, $sformatf("%s: module 1 replied before module 0 was reset again", what));
    $display("INFO %s: request in cycle %0d, reset again and cleared by cycle %0d", what, request_cycle[0], cycle);
    expect_link(4'b0011, 8000, what);
    end_loss(4'b0011);
    check_bound({what, ": LINK_RESET requests of module 0"}, request_count[0] - requests[0], 2, 2);
    check_bound({what, ": LINK_RESET replies of module 1"}, reply_count[1] - replies[1], 2, 2);
    expect_one_training(0, locked, what);
    check_lost_flits(1, what);
    traffic(4'b0011, 1);
    wait_cycles(200);
    // Crossing resets of module 0 and its partner, in both orders, with the
    // second reset 3 cycles after the first (requests cross) and 24 cycles
    // after it (the first request reaches a partition still in reset).
    for (int k = 0; k < 5; k++) begin
      int first;
      int gap;
      first = k % 2;
      gap = k < 2 ? 3 : k < 4 ? 24 : 0;
      what = $sformatf("soft resets of modules %0d and %0d %0d cycles apart", first, first ^ 1, gap);
      for (int m = 0; m < 2; m++) begin
        requests[m] = request_count[m];
        replies[m] = reply_count[m];
      end
      start = cycle;
      snapshot_locked(locked);
      if (gap > 0) begin
        write_soft_reset(4'(1 << first));
        wait_cycles(gap);
      end
      write_soft_reset(4'b0011);
      wait_cycles(20);
      if (gap > 0) begin
        write_soft_reset(4'(1 << (first ^ 1)));
        wait_cycles(gap);
      end
      write_soft_reset(4'b0000);
      expect_link(4'b0011, 8000, what);
      end_loss(4'b0011);
      $display("INFO %s: requests %0d and %0d, replies %0d and %0d", what, request_count[0] - requests[0],
               request_count[1] - requests[1], reply_count[0] - replies[0], reply_count[1] - replies[1]);
      expect_one_training(0, locked, what);
      for (int m = 0; m < 2; m++)
        expect_field(module_reg(m, LOST_FLITS), 32'hFFFF, 0, {what, ": LOST_FLITS, both windows empty"});
      // Released together, each end takes the other's request as its answer
      if (gap == 0 && (reply_count[0] - replies[0] != 1 || reply_count[1] - replies[1] != 1))
        log.fail(cycle, $sformatf("%s: replies %0d and %0d, expected one from each end", what,
                                  reply_count[0] - replies[0], reply_count[1] - replies[1]));
      wait_cycles(200);
    end
    traffic(4'b0011, 0);
    wait_delivered(4'b0011, 3000, "before sleep");
    // A soft reset while the own sleep request is pending cancels it
    what = "soft reset 0 with its sleep request pending";
    reg_write(REG_IDLE_THRESHOLD, 48);
    stagger_sleep();
    start = cycle;
    while (sb_seen_cycle[0][SB_SLEEP_REQ] < start && cycle - start < 4000)
      wait_cycles(1);
    if (sb_seen_cycle[0][SB_SLEEP_REQ] < start) begin
      log.fail(cycle, $sformatf("%s: module 0 sent no SLEEP_REQ", what));
    end else begin
      requests[0] = sb_seen_count[0][SB_SLEEP_REQ];
      write_soft_reset(4'b0001);
      $display("INFO %s: SLEEP_REQ in cycle %0d, soft reset written by cycle %0d, answer at phy0_sb_rx by then: %0d", what,
               sb_seen_cycle[0][SB_SLEEP_REQ], cycle,
               sb_seen_cycle[1][SB_SLEEP_ACK] > sb_seen_cycle[0][SB_SLEEP_REQ] || sb_seen_cycle[1][SB_SLEEP_NAK] > sb_seen_cycle[0][SB_SLEEP_REQ]);
      reg_write(REG_PM_CTRL, 0);
      expect_field(REG_PM_STATUS, 32'h03, 32'h00, {what, ": module 0 power state in reset"});
      wait_cycles(12);
      write_soft_reset(4'b0000);
      expect_link(4'b0011, 8000, what);
      end_loss(4'b0011);
      expect_field(REG_PM_STATUS, 32'h1F1F, 32'h0C0C, {what, ": both awake, link up"});
      if (sb_seen_count[0][SB_SLEEP_REQ] != requests[0])
        log.fail(cycle, $sformatf("%s: module 0 asked to sleep again", what));
      send_flits(0, 3, 3000, what);
      send_flits(1, 3, 3000, what);
      wait_delivered(4'b0011, 3000, what);
    end
    // Soft reset of the partner while module 0 sleeps: the LINK_RESET wakes
    // module 0, and neither end sends WAKE_REQ.
    what = "soft reset 1 while module 0 sleeps";
    stagger_sleep();
    wait_parked(0, 1, 4000, what);
    wait_parked(1, 1, 4000, what);
    reg_write(REG_PM_CTRL, 0);
    wait_cycles(30);
    for (int m = 0; m < 2; m++)
      wakes[m] = sb_seen_count[m][SB_WAKE_REQ];
    requests[1] = request_count[1];
    write_soft_reset(4'b0010);
    wait_cycles(12);
    write_soft_reset(4'b0000);
    expect_link(4'b0011, 8000, what);
    end_loss(4'b0011);
    if (request_count[1] == requests[1])
      log.fail(cycle, $sformatf("%s: module 1 sent no LINK_RESET request", what));
    for (int m = 0; m < 2; m++)
      if (sb_seen_count[m][SB_WAKE_REQ] != wakes[m])
        log.fail(cycle, $sformatf("%s: module %0d sent WAKE_REQ", what, m));
    expect_field(REG_PM_STATUS, 32'h1F1F, 32'h0C0C, {what, ": both awake, link up"});
    expect_field(module_reg(0, LOST_FLITS), 32'hFFFF, 0, {what, ": module 0 LOST_FLITS, window empty while asleep"});
    reg_write(REG_IDLE_THRESHOLD, 32'h0100);
    traffic(4'b0011, 1);
  endtask

  // R4, R6: SOFT RESET OF ONE MODULE
  task automatic test_soft_reset();
    traffic(4'hF, 1);
    chip_reset(16);
    checks_on = 1;
    expect_link(4'hF, 8000, "soft_reset");
    wait_queues_empty(4000, "soft_reset");
    for (int offset = 0; offset < 8; offset++) begin
      wait_flit_start(0, 0, 200);
      wait_cycles(offset);
      soft_reset_module(0, 8 + 3 * offset, offset % 3, $sformatf("soft reset 0 at offset %0d", offset));
      expect_link(4'b0011, 8000, $sformatf("after soft reset 0 at offset %0d", offset));
      check_lost_flits(1, "soft reset 0");
      wait_cycles(100);
    end
    for (int m = 1; m < 4; m++) begin
      wait_cycles(200);
      soft_reset_module(m, 20, m % 2, $sformatf("soft reset %0d", m));
      expect_link(4'hF, 8000, $sformatf("after soft reset %0d", m));
      check_lost_flits(m ^ 1, $sformatf("soft reset %0d", m));
    end
    // A read and a write of each module in the first cycle after its bit cleared
    for (int m = 0; m < 4; m++)
      for (int access = 2; access < 4; access++) begin
        wait_cycles(200);
        soft_reset_module(m, 20, access, $sformatf("soft reset %0d, access %0d", m, access));
        expect_link(4'hF, 8000, $sformatf("after soft reset %0d, access %0d", m, access));
        check_lost_flits(m ^ 1, $sformatf("soft reset %0d, access %0d", m, access));
      end
    short_soft_resets_in_traffic();
    soft_reset_cases();
    wait_cycles(300);
    end_traffic(4000, "soft_reset");
    for (int s = 0; s < 4; s++)
      require_traffic(s, 100, "soft_reset");
  endtask

  // SOFT RESET APPLIED FROM THE SLICE COPY
  // Module 1's bit is cleared by a write that lands at the end of cycle W
  // while the fabric holds beat 7 of a fab1_rx flit until W or W-1, so both
  // fabric ports reach their flit boundary while only the slice's copy of
  // the bit is still set, and the reset is applied in its last cycle or two.
  // Offsets step W over the eight phases of module 1's slots, taking the
  // offer X from its lanes (beat 7 of the slot's flit in X+15). Every flit
  // taken on fab1_tx after W must reach fab0_rx once the pair has trained.
  task automatic short_reset_case(bit single, int last_beat, int offset, inout int applied);
    longint set_cycle;
    longint address;
    longint write_cycle;
    longint start;
    longint first_taken;
    int phase;
    int requests;
    int locked [4];
    int newest;
    int taken;
    int missing;
    string fabric;
    string last_cycle;
    string what;
    fabric = "fab1_tx streaming";
    if (single)
      fabric = "one fab1_tx flit from W+5";
    last_cycle = "W";
    if (last_beat)
      last_cycle = "W-1";
    what = $sformatf("soft reset 1 cleared in W = X+%0d, %s, fab1_rx beat 7 taken in %s", offset, fabric, last_cycle);

    // Module 1's slot phase needs a DATA flit on its lanes
    if (!monitor_framed[1])
      send_flits(1, 1, 3000, what);
    traffic(4'b0010, !single);
    start = cycle;
    while (single && tx_beat[1] != -1 && cycle - start < 100)
      wait_cycles(1);
    if (!single) begin
      wait_cycles(40);
      void'(streams[1].accept_cycle.last(newest));
      if (int'((streams[1].accept_cycle[newest] - monitor_phase[1] - 3) % 8) != 0)
        log.fail(cycle, $sformatf("%s: bypass flit taken in cycle %0d, not X+2 for a slot whose beat 7 leaves in phase %0d", what,
                                  streams[1].accept_cycle[newest], monitor_phase[1]));
    end

    // Beats 0 to 6 of a fab1_rx flit taken, beat 7 held
    start = cycle;
    while (rx_beat[1] != 7 && cycle - start < 400)
      wait_cycles(1);
    if (rx_beat[1] != 7)
      log.fail(cycle, $sformatf("%s: fab1_rx showed no beat 6 within 400 cycles", what));
    rx_hold[1] = 1;

    // Set, then clear with W at the phase asked for
    phase = monitor_phase[1];
    requests = request_count[1];
    snapshot_locked(locked);
    write_soft_reset(4'b0010);
    set_cycle = ahb_ops[0].address_cycle + TOP_WRITE_CYCLE;
    while (cycle < set_cycle + 3)
      wait_cycles(1);
    tx_block_check[1] = 1;
    address = set_cycle + 10;
    while (int'((address + TOP_WRITE_CYCLE - phase - 1 - offset) % 8) != 0)
      address++;
    while (cycle < address)
      wait_cycles(1);
    write_cycle = address + TOP_WRITE_CYCLE;
    ahb_count = 0;
    ahb_queue(1, REG_SOFT_RESET, 0);
    fork
      ahb_run();
      begin
        while (cycle < write_cycle - last_beat)
          wait_cycles(1);
        rx_hold[1] = 1'b0;
        wait_cycles(1);
        if (rx_beat[1] != 0)
          log.fail(cycle, $sformatf("%s: fab1_rx beat 7 not taken as planned", what));
        rx_block_check[1] = 1;
        while (cycle < write_cycle + 3)
          wait_cycles(1);
        tx_block_check[1] = 0;
        // Raised after the edge that ends W+4, so that the fabric drive
        // presents the flit from W+5
        if (single) begin
          while (cycle < write_cycle + 4)
            wait_cycles(1);
          @(posedge clk);
          tx_on[1] = 1;
          @(posedge clk);
          tx_on[1] = 0;
        end
      end
    join
    if (ahb_ops[0].address_cycle != address)
      log.fail(cycle, $sformatf("%s: clearing write with its address phase in cycle %0d, not %0d", what,
                                ahb_ops[0].address_cycle, address));
    ahb_check(what);

    // Applied: LINK_RESET request and one new training
    start = cycle;
    while (request_count[1] == requests && cycle - start < 400)
      wait_cycles(1);
    rx_block_check[1] = 0;
    if (request_count[1] == requests)
      log.fail(cycle, $sformatf("%s: no LINK_RESET request from module 1 within 400 cycles, so the reset was not applied", what));
    else
      applied++;
    registers.module_reset(1);
    expect_link(4'b0011, 8000, what);
    end_loss(4'b0011);
    expect_one_training(0, locked, what);

    // One more flit after the training, then every flit taken after W
    send_flits(1, 1, 3000, what);
    start = cycle;
    while (tx_beat[1] != -1 && cycle - start < 100)
      wait_cycles(1);
    newest = streams[1].next_serial - 1;
    while (!streams[1].deliver_cycle.exists(newest) && cycle - start < 3000)
      wait_cycles(8);
    if (!streams[1].deliver_cycle.exists(newest))
      log.fail(cycle, $sformatf("%s: flit %0d, sent after the training, not delivered on fab0_rx", what, newest));
    taken = 0;
    missing = -1;
    first_taken = -1;
    foreach (streams[1].accept_cycle[serial])
      if (streams[1].accept_cycle[serial] > write_cycle) begin
        taken++;
        if (first_taken < 0)
          first_taken = streams[1].accept_cycle[serial];
        if (missing < 0 && !streams[1].deliver_cycle.exists(serial))
          missing = serial;
      end
    $display("INFO %s: W = %0d, LINK_RESET request in W+%0d, %0d flits taken on fab1_tx after W, the first in W+%0d", what,
             write_cycle, request_cycle[1] - write_cycle, taken, first_taken - write_cycle);
    if (missing >= 0)
      log.fail(cycle, $sformatf("%s: flit %0d taken on fab1_tx in W+%0d never reached fab0_rx", what, missing,
                                streams[1].accept_cycle[missing] - write_cycle));
  endtask

  // Module 1 with its partner module 0, fab0_tx streaming so that fab1_rx
  // always has a flit, and fab1_tx streaming or idle until W+5.
  task automatic test_short_reset_flits();
    int applied;
    int cases;
    traffic(4'hF, 0);
    traffic(4'b0001, 1);
    tx_gap[0] = 0;
    tx_gap[1] = 0;
    chip_reset(16);
    checks_on = 1;
    expect_link(4'b0011, 8000, "short_reset_flits");
    applied = 0;
    cases = 0;
    for (int single = 0; single < 2; single++)
      for (int last_beat = 0; last_beat < 2; last_beat++)
        for (int offset = 0; offset < 8; offset++) begin
          short_reset_case(single, last_beat, offset, applied);
          cases++;
        end
    $display("INFO short_reset_flits: the reset was applied in %0d of %0d cases", applied, cases);
    end_traffic(4000, "short_reset_flits");
    require_traffic(1, 32, "short_reset_flits");
  endtask

  // The partner is reset in the cycle after module 2's RETRAIN leaves the
  // pins, so the message is still on the sideband.
  bit partner_reset_on_retrain;

  initial partner_reset_on_retrain = 0;

  always @(negedge clk)
    if (partner_reset_on_retrain && sb_seen_cycle[2][SB_RETRAIN] == cycle - 1) begin
      partner.reset_partner();
      partner_reset_on_retrain = 0;
    end

  // R4, R5: CHIP RESET
  task automatic chip_reset_with_access(int delay, string what);
    for (int s = 0; s < 4; s++)
      open_loss(s, cycle + 60);
    core_rst_n = 1'b0;
    wait_cycles(3);
    for (int m = 0; m < 4; m++) begin
      tx_block_check[m] = 1;
      rx_block_check[m] = 1;
    end
    wait_cycles(17);
    for (int m = 0; m < 4; m++) begin
      tx_block_check[m] = 0;
      rx_block_check[m] = 0;
    end
    registers.chip_reset();
    core_rst_n = 1'b1;
    if (delay > 0)
      wait_cycles(delay);
    ahb_count = 0;
    ahb_queue(1, REG_IDLE_THRESHOLD, 32'h1234);
    ahb_queue(0, REG_IDLE_THRESHOLD, 0);
    ahb_queue(1, module_reg(delay % 4, REPLAY_TIMEOUT), 32'h0321);
    ahb_queue(0, module_reg(delay % 4, REPLAY_TIMEOUT), 0);
    ahb_queue(0, REG_ID, 0);
    ahb_queue(0, module_reg(3, LINK_CTRL), 0);
    ahb_run();
    ahb_check(what);
  endtask

  task automatic test_chip_reset();
    longint seen;
    longint start;
    partner_on = 1;
    partner.traffic_on = 1;
    traffic(4'b0111, 1);
    chip_reset(16);
    checks_on = 1;
    expect_link(4'b0111, 8000, "chip_reset");
    wait_queues_empty(4000, "chip_reset");
    for (int delay = 0; delay < 2; delay++) begin
      wait_cycles(300 + 5 * delay);
      // The second time the partner sends an old TEST_DONE (unrepairable,
      // another map) just ahead of its reply, which module 2 must discard.
      partner.stale_test_done = delay == 1;
      chip_reset_with_access(delay, $sformatf("access in cycle %0d after chip reset", delay));
      for (int m = 0; m < 4; m++) begin
        reg_check(module_reg(m, LINK_CTRL), "after chip reset");
        reg_check(module_reg(m, REPLAY_TIMEOUT), "after chip reset");
      end
      reg_check(REG_SOFT_RESET, "after chip reset");
      reg_check(REG_PM_CTRL, "after chip reset");
      expect_link(4'b0111, 8000, $sformatf("after chip reset %0d", delay));
      $display("INFO the partner of module 2 kept running and dropped %0d flits from its window", partner.lost_at_reset);
      for (int m = 0; m < 3; m++)
        expect_field(module_reg(m, LOST_FLITS), 32'hFFFF, 0, "LOST_FLITS after a chip reset, both windows empty");
      expect_field(module_reg(2, TX_REPAIR_MAP), 32'hF_FFFF, 32'(MAP_NO_REPAIR), $sformatf("module 2 TX map after chip reset %0d", delay));
      expect_field(module_reg(2, LINK_STATUS), 32'h20, 0, $sformatf("module 2 unrepairable flag after chip reset %0d", delay));
    end
    if (partner.requests_sent != 0 || partner.replies_sent != 3)
      log.fail(cycle, $sformatf("the partner sent %0d requests and %0d replies, expected 0 and 3", partner.requests_sent, partner.replies_sent));
    // The partner is reset in mid-traffic, and then as module 2 sends
    // RETRAIN, which the partner must discard until module 2 answers.
    for (int k = 0; k < 2; k++) begin
      int requests;
      int replies;
      int discarded;
      requests = request_count[2];
      replies = reply_count[2];
      discarded = partner.discarded;
      wait_cycles(200 + 3 * k);
      if (k == 1) begin
        partner_reset_on_retrain = 1;
        reg_write(module_reg(2, LINK_CTRL), 32'h0801);
        wait_sideband(2, SB_RETRAIN, cycle - 16, 200, seen);
        wait_cycles(1);
        if (seen < 0 || partner_reset_on_retrain)
          log.fail(cycle, "module 2 sent no RETRAIN after a software retrain, partner not reset");
        partner_reset_on_retrain = 0;
      end else begin
        partner.reset_partner();
      end
      // LOST_FLITS is read only after module 2 has replied, so that the link
      // is seen going down and the load has happened
      start = cycle;
      while (reply_count[2] == replies && cycle - start < 400)
        wait_cycles(1);
      expect_link(4'b0100, 8000, $sformatf("after partner reset %0d", k));
      check_lost_flits(2, $sformatf("partner reset %0d", k));
      if (request_count[2] != requests || reply_count[2] != replies + 1)
        log.fail(cycle, $sformatf("partner reset %0d: module 2 sent %0d requests and %0d replies, expected 0 and 1", k,
                                  request_count[2] - requests, reply_count[2] - replies));
      if (k == 1 && partner.discarded == discarded)
        log.fail(cycle, "module 2's RETRAIN reached the partner after its reset and was not discarded");
      expect_field(module_reg(2, TX_REPAIR_MAP), 32'hF_FFFF, 32'(MAP_NO_REPAIR), $sformatf("module 2 TX map after partner reset %0d", k));
    end
    wait_cycles(400);
    partner.traffic_on = 0;
    end_traffic(4000, "chip_reset");
    $display("INFO the partner sent %0d requests and %0d replies, ignored %0d replies and discarded %0d messages",
             partner.requests_sent, partner.replies_sent, partner.stray_replies, partner.discarded);
    if (partner.trainings != 5)
      log.fail(cycle, $sformatf("the partner trained %0d times, expected 5 (one per chip reset and one per own reset)", partner.trainings));
    for (int s = 0; s < 4; s++)
      require_traffic(s, 100, "chip_reset");
  endtask

  // FABRIC PORTS FROM THE FIRST CYCLE OF A CHIP RESET
  // Cycle 0 is the cycle whose rising edge first samples core_rst_n low, and
  // the registered chip reset is high from cycle 1. With core_rst_n low in
  // cycles 0 to L, the top leaves reset in L+2, so a registered ready can
  // rise in L+3 at the earliest. The partition's own registered reset holds
  // it to the end of L+66 (64 gated edges and two registers after the edge
  // that samples core_rst_n high), and fab<m>_rx_valid stays low to then.
  longint reset_zero;                 // cycle 0 of the watched chip reset, -1 when none
  longint ready_low_until;
  longint valid_low_until;
  longint port_high_first [4][2];     // per module: fab_tx_ready, fab_rx_valid
  longint port_high_last [4][2];
  int     port_high_count [4][2];
  longint reset_take [4];             // first cycle of the reset in which fab<m>_tx took a flit

  initial reset_zero = -1;

  always @(posedge clk)
    if (reset_zero >= 0 && cycle > reset_zero)
      for (int m = 0; m < 4; m++)
        for (int k = 0; k < 2; k++)
          if (cycle <= (k == 0 ? ready_low_until : valid_low_until)
              && (k == 0 ? fab_tx_ready[m] : fab_rx_valid[m]) !== 1'b0) begin
            if (port_high_count[m][k] == 0)
              port_high_first[m][k] = cycle - reset_zero;
            port_high_last[m][k] = cycle - reset_zero;
            port_high_count[m][k]++;
            if (k == 0 && fab_tx_valid[m] === 1'b1 && tx_beat[m] == 0 && reset_take[m] < 0)
              reset_take[m] = cycle - reset_zero;
          end

  // A chip reset with core_rst_n low for 16 cycles from this cycle on, which
  // is its cycle 0. A flit presented on fab0_tx from cycle 1 stays presented
  // until it is taken after the reset.
  task automatic watched_chip_reset(string what, bit present_flit);
    longint zero;
    longint accepts;
    string name;
    for (int s = 0; s < 4; s++)
      open_loss(s, cycle + 16 + 24);
    for (int m = 0; m < 4; m++) begin
      tx_block_check[m] = 0;
      rx_block_check[m] = 0;
      for (int k = 0; k < 2; k++)
        port_high_count[m][k] = 0;
      reset_take[m] = -1;
    end
    accepts = tx_accepts[0];
    zero = cycle;
    ready_low_until = zero + 16 + 1;
    valid_low_until = zero + 16 + 65;
    reset_zero = zero;
    core_rst_n = 1'b0;
    if (present_flit) begin
      tx_in_reset_from[0] = zero + 1;
      tx_on[0] = 1;
    end
    wait_cycles(16);
    registers.chip_reset();
    core_rst_n = 1'b1;
    while (cycle <= valid_low_until)
      wait_cycles(1);
    reset_zero = -1;
    for (int m = 0; m < 4; m++)
      for (int k = 0; k < 2; k++)
        if (port_high_count[m][k] > 0) begin
          if (k == 0)
            name = $sformatf("fab%0d_tx_ready", m);
          else
            name = $sformatf("fab%0d_rx_valid", m);
          log.fail(zero + port_high_first[m][k], $sformatf("%s: %s high in %0d of cycles %0d to %0d of the chip reset (cycle 0 = %0d, low required in cycles 1 to %0d)",
                                                           what, name, port_high_count[m][k], port_high_first[m][k],
                                                           port_high_last[m][k], zero, k == 0 ? 17 : 81));
        end
    for (int m = 0; m < 4; m++)
      if (reset_take[m] >= 0)
        log.fail(zero + reset_take[m], $sformatf("%s: fab%0d_tx took a flit in cycle %0d of the chip reset", what, m, reset_take[m]));
    if (present_flit) begin
      tx_in_reset_from[0] = 64'h7FFF_FFFF_FFFF_FFFF;
      while (tx_beat[0] == 0 && cycle < zero + 200)
        wait_cycles(1);
      tx_on[0] = 0;
      if (tx_accepts[0] == accepts)
        log.fail(cycle, $sformatf("%s: the flit presented in the reset was not taken after it", what));
    end
  endtask

  task automatic test_chip_reset_ports();
    longint start;
    logic [31:0] status;
    string what;
    partner_on = 0;
    partner.traffic_on = 0;
    traffic(4'hF, 0);
    for (int m = 0; m < 4; m++)
      tx_gap[m] = 0;
    chip_reset(16);
    checks_on = 1;
    // A: every module in queue mode with ready high while the links train
    what = "chip reset during training, flit on fab0_tx from cycle 1";
    start = cycle;
    while (!(fab_tx_ready[0] === 1'b1 && fab_tx_ready[1] === 1'b1 && fab_tx_ready[2] === 1'b1 && fab_tx_ready[3] === 1'b1)
           && cycle - start < 100)
      wait_cycles(1);
    if (cycle - start >= 100)
      log.fail(cycle, $sformatf("%s: fab<m>_tx_ready not high on every module in queue mode after the first reset", what));
    wait_cycles(10);
    watched_chip_reset(what, 1);
    expect_link(4'hF, 8000, what);
    wait_delivered(4'b0001, 3000, what);
    // B: traffic both ways, fab<m>_rx_ready high 70% of the time
    for (int k = 0; k < 2; k++) begin
      what = $sformatf("chip reset in traffic with fab_rx_ready high 70%% of the time, case %0d", k);
      for (int m = 0; m < 4; m++)
        rx_random[m] = 30;
      traffic(4'hF, 1);
      wait_cycles(300 + 5 * k);
      start = cycle;
      while (fab_rx_valid[3 * k] !== 1'b1 && cycle - start < 200)
        wait_cycles(1);
      if (fab_rx_valid[3 * k] !== 1'b1)
        log.fail(cycle, $sformatf("%s: fab%0d_rx_valid never high, the reset meets no beat", what, 3 * k));
      watched_chip_reset(what, 0);
      expect_link(4'hF, 8000, what);
      wait_cycles(200);
    end
    for (int m = 0; m < 4; m++)
      rx_random[m] = 0;
    // C: pair 0/1 asleep in queue mode, pair 2/3 in traffic
    what = "chip reset with pair 0/1 asleep";
    traffic(4'b0011, 0);
    wait_delivered(4'b0011, 3000, what);
    reg_write(REG_IDLE_THRESHOLD, 48);
    reg_write(REG_PM_CTRL, 32'b0011);
    wait_parked(0, 1, 3000, what);
    wait_parked(1, 1, 3000, what);
    wait_cycles(30);
    reg_read(REG_PM_STATUS, status);
    if (status[1:0] != 2'd2 || fab_tx_ready[0] !== 1'b1)
      log.fail(cycle, $sformatf("%s: module 0 not asleep with fab0_tx_ready high before the reset (PM_STATUS %h)", what, status));
    watched_chip_reset(what, 0);
    expect_link(4'hF, 8000, what);
    end_traffic(4000, "chip_reset_ports");
    for (int s = 2; s < 4; s++)
      require_traffic(s, 50, "chip_reset_ports");
  endtask

  // REGISTER ACCESS
  localparam int FLIT_COUNTS [4] = '{20, 9, 11, 7};

  // Unknown opcodes on all four sideband inputs for a number of cycles.
  task automatic drop_messages(int cycles);
    for (int m = 0; m < 4; m++) begin
      sb_inject_data[m] = {8'h3C + 8'(m), 56'(m)};
      sb_inject_valid[m] = 1'b1;
    end
    wait_cycles(cycles);
    for (int m = 0; m < 4; m++)
      sb_inject_valid[m] = 1'b0;
    wait_cycles(8);
  endtask

  // COUNTER WRITTEN IN THE CYCLE OF AN INCREMENT
  // Unknown opcodes arrive on all four sideband inputs in every cycle while
  // SB_DROPPED is cleared and read, so four drops meet the clearing write in
  // its own cycle.
  task automatic drop_collision();
    longint clear;
    int expected;
    ahb_count = 0;
    ahb_queue(1, REG_SB_DROPPED, 32'h0);
    ahb_queue(0, REG_SB_DROPPED, 0);
    ahb_queue(0, REG_SB_DROPPED, 0);
    fork
      begin
        repeat (16) begin
          for (int m = 0; m < 4; m++) begin
            sb_inject_data[m] = {8'h3C + 8'(m), 56'(cycle)};
            sb_inject_valid[m] = 1'b1;
          end
          drop_events.add(cycle + DROP_COUNT_DELAY, 4);
          @(negedge clk);
        end
        for (int m = 0; m < 4; m++)
          sb_inject_valid[m] = 1'b0;
      end
      begin
        wait_cycles(4);
        ahb_run();
      end
    join
    wait_cycles(8);
    ahb_queue(0, REG_SB_DROPPED, 0);
    ahb_run_from(3);
    ahb_check("SB_DROPPED written while drops arrive");
    clear = ahb_ops[0].address_cycle + TOP_WRITE_CYCLE;
    if (drop_events.at(clear) == 0)
      log.fail(cycle, "no drop was counted in the cycle of the clearing write to SB_DROPPED");
    for (int i = 1; i < 4; i++) begin
      expected = drop_events.value(clear, ahb_ops[i].address_cycle + TOP_READ_CYCLE);
      if (ahb_ops[i].rdata[15:0] !== 16'(expected))
        log.fail(ahb_ops[i].done, $sformatf("SB_DROPPED read %0d after a clearing write that met %0d drops, expected %0d",
                                            ahb_ops[i].rdata[15:0], drop_events.at(clear), expected));
    end
    $display("INFO SB_DROPPED cleared in cycle %0d with %0d drops in that cycle, then read %0d, %0d and %0d",
             clear, drop_events.at(clear), ahb_ops[1].rdata[15:0], ahb_ops[2].rdata[15:0], ahb_ops[3].rdata[15:0]);
  endtask

  // The partner sends a flit in every slot and module m counts each in
  // FLITS_RECEIVED. The clearing write is stepped over the eight cycles of
  // the slot, so one of them meets the increment. The write lands and the
  // reads return the value of MODULE_WRITE_CYCLE and MODULE_READ_CYCLE
  // (Fleabane-D2D interface, Register timing and Requests that meet).
  task automatic flit_count_collision(int m);
    longint clear;
    int expected;
    int met;
    met = 0;
    flit_count_on = 1;
    traffic(4'(1 << (m ^ 1)), 1);
    wait_cycles(200);
    for (int phase = 0; phase < 8; phase++) begin
      while (int'(cycle % 8) != phase)
        wait_cycles(1);
      ahb_count = 0;
      ahb_queue(1, module_reg(m, FLITS_RECEIVED), 32'hFFFF);
      ahb_queue(0, module_reg(m, FLITS_RECEIVED), 0);
      ahb_queue(0, module_reg(m, FLITS_RECEIVED), 0);
      ahb_run();
      ahb_check("FLITS_RECEIVED written in every cycle of a slot");
      clear = ahb_ops[0].address_cycle + MODULE_WRITE_CYCLE;
      if (flit_events[m].at(clear) > 0)
        met++;
      for (int i = 1; i < 3; i++) begin
        expected = flit_events[m].value(clear, ahb_ops[i].address_cycle + MODULE_READ_CYCLE);
        if (ahb_ops[i].rdata[15:0] !== 16'(expected))
          log.fail(ahb_ops[i].done, $sformatf("module %0d FLITS_RECEIVED read %0d after a clearing write in cycle %0d (%0d flits taken in it), expected %0d",
                                              m, ahb_ops[i].rdata[15:0], clear, flit_events[m].at(clear), expected));
      end
      wait_cycles(3);
    end
    traffic(4'(1 << (m ^ 1)), 0);
    wait_delivered(4'(1 << (m ^ 1)), 2000, "FLITS_RECEIVED collision");
    flit_count_on = 0;
    $display("INFO module %0d FLITS_RECEIVED cleared in 8 cycles of a slot, %0d of them with a flit taken", m, met);
    if (met != 1)
      log.fail(cycle, $sformatf("%0d of 8 clearing writes met a module %0d FLITS_RECEIVED increment, expected 1", met, m));
  endtask

  // A write to module m and its read-back, or a read and then a write, with
  // the first address phase in the first cycle after core_rst_n rises, each
  // after a chip reset of its own
  task automatic first_access_after_chip_reset();
    longint released;
    for (int m = 0; m < 4; m++)
      for (int order = 0; order < 2; order++) begin
        chip_reset(16);
        released = cycle;
        ahb_count = 0;
        if (order == 0) begin
          ahb_queue(1, module_reg(m, REPLAY_TIMEOUT), 32'h0150 + 32'(m));
          ahb_queue(0, module_reg(m, REPLAY_TIMEOUT), 0);
        end else begin
          ahb_queue(0, module_reg(m, REPLAY_TIMEOUT), 0);
          ahb_queue(1, module_reg(m, LINK_CTRL), 32'h0C00);
          ahb_queue(0, module_reg(m, LINK_CTRL), 0);
        end
        ahb_run();
        ahb_check($sformatf("module %0d, access order %0d, in the first cycle after a chip reset", m, order));
        if (ahb_ops[0].address_cycle != released)
          log.fail(cycle, $sformatf("access to module %0d in cycle %0d, not the first cycle after the chip reset (%0d)", m,
                                    ahb_ops[0].address_cycle, released));
        $display("INFO module %0d access order %0d in the first cycle after a chip reset: %0d wait states, then %0d", m, order,
                 ahb_ops[0].waits, ahb_ops[1].waits);
      end
  endtask

  task automatic test_ahb();
    logic [31:0] data;
    int sent;
    first_access_after_chip_reset();
    core_rst_n = 1'b0;
    wait_cycles(16);
    registers.chip_reset();
    core_rst_n = 1'b1;
    checks_on = 1;
    wait_cycles(20);
    // Reset values
    ahb_count = 0;
    ahb_queue(0, REG_ID, 0);
    ahb_queue(0, REG_SOFT_RESET, 0);
    ahb_queue(0, REG_PM_CTRL, 0);
    ahb_queue(0, REG_PM_WAKE, 0);
    ahb_queue(0, REG_IDLE_THRESHOLD, 0);
    ahb_queue(0, REG_PM_STATUS, 0);
    ahb_queue(0, REG_QUEUE_STATUS, 0);
    ahb_queue(0, REG_SB_DROPPED, 0);
    ahb_run();
    ahb_check("top reset values");
    for (int m = 0; m < 4; m++) begin
      ahb_count = 0;
      for (int index = 0; index < 14; index++)
        ahb_queue(0, module_reg(m, index), 0);
      ahb_queue(0, module_reg(m, 14), 0);
      ahb_run();
      ahb_check($sformatf("module %0d reset values", m));
      ahb_count = 0;
      ahb_queue(0, module_reg(m, 100), 0);
      ahb_queue(0, module_reg(m, 127), 0);
      ahb_queue(0, module_reg(m, 196), 0);
      ahb_queue(0, module_reg(m, 255), 0);
      ahb_run();
      ahb_check($sformatf("module %0d unmapped", m));
    end
    // Writable fields
    for (int m = 0; m < 4; m++) begin
      ahb_count = 0;
      ahb_queue(1, module_reg(m, LINK_CTRL), 32'hFFFF_FFFE);
      ahb_queue(1, module_reg(m, REPLAY_TIMEOUT), 32'hFFFF_FFFF);
      ahb_queue(0, module_reg(m, LINK_CTRL), 0);
      ahb_queue(0, module_reg(m, REPLAY_TIMEOUT), 0);
      ahb_queue(1, module_reg(m, 20), 32'hFFFF_FFFF);
      ahb_queue(1, module_reg(m, LINK_STATUS), 32'hFFFF_FFFF);
      ahb_queue(0, module_reg(m, 20), 0);
      ahb_queue(1, module_reg(m, LINK_CTRL), 32'h0000_0800);
      ahb_queue(1, module_reg(m, REPLAY_TIMEOUT), 32'd512);
      ahb_queue(0, module_reg(m, LINK_CTRL), 0);
      ahb_queue(0, module_reg(m, REPLAY_TIMEOUT), 0);
      ahb_run();
      ahb_check($sformatf("module %0d fields", m));
    end
    ahb_count = 0;
    ahb_queue(1, REG_PM_CTRL, 32'hFFFF_FFF0);
    ahb_queue(1, REG_IDLE_THRESHOLD, 32'hFFFF_FFFF);
    ahb_queue(1, REG_SOFT_RESET, 32'hFFFF_FFF0);
    ahb_queue(1, REG_ID, 32'h0);
    ahb_queue(0, REG_PM_CTRL, 0);
    ahb_queue(0, REG_IDLE_THRESHOLD, 0);
    ahb_queue(0, REG_SOFT_RESET, 0);
    ahb_queue(0, REG_ID, 0);
    ahb_queue(1, REG_PM_WAKE, 32'h0);
    ahb_queue(0, REG_PM_WAKE, 0);
    ahb_queue(1, REG_IDLE_THRESHOLD, 32'h0100);
    ahb_queue(0, REG_IDLE_THRESHOLD, 0);
    ahb_run();
    ahb_check("top fields");
    // Sizes other than a word
    ahb_count = 0;
    ahb_queue(0, REG_ID, 0, 3'b000);
    ahb_queue(1, REG_IDLE_THRESHOLD, 32'h0055, 3'b001);
    ahb_queue(0, REG_IDLE_THRESHOLD, 0);
    ahb_queue(1, module_reg(1, REPLAY_TIMEOUT), 32'h0077, 3'b000);
    ahb_queue(0, module_reg(1, REPLAY_TIMEOUT), 0, 3'b001);
    ahb_queue(0, module_reg(1, REPLAY_TIMEOUT), 0);
    ahb_run();
    ahb_check("non-word sizes");
    // Link status after training
    expect_link(4'hF, 8000, "ahb");
    wait_cycles(100);
    expect_field(REG_PM_STATUS, 32'h1F1F_1F1F, 32'h0C0C_0C0C, "awake, link up");
    expect_field(REG_QUEUE_STATUS, 32'h3F3F_3F3F, 0, "queues empty");
    for (int m = 0; m < 4; m++) begin
      expect_field(module_reg(m, LINK_STATUS), 32'hF0, 32'h10, $sformatf("module %0d LINK_STATUS", m));
      expect_field(module_reg(m, RX_REPAIR_MAP), 32'hF_FFFF, 32'(MAP_NO_REPAIR), $sformatf("module %0d RX map", m));
      expect_field(module_reg(m, TX_REPAIR_MAP), 32'hF_FFFF, 32'(MAP_NO_REPAIR), $sformatf("module %0d TX map", m));
      expect_field(module_reg(m, CRC_ERRORS), 32'hFFFF, 0, $sformatf("module %0d CRC_ERRORS", m));
    end
    for (int lane = 0; lane < LANES; lane++)
      expect_field(module_reg(1, LANE_ERRORS + lane), 32'hFFFF, 0, $sformatf("module 1 LANE_ERRORS[%0d]", lane));
    // Counters
    send_flits(0, 20, 2000, "counters");
    send_flits(1, 9, 2000, "counters");
    send_flits(2, 11, 2000, "counters");
    send_flits(3, 7, 2000, "counters");
    wait_delivered(4'hF, 2000, "counters");
    wait_cycles(100);
    for (int m = 0; m < 4; m++) begin
      expect_field(module_reg(m ^ 1, FLITS_RECEIVED), 32'hFFFF, FLIT_COUNTS[m], $sformatf("module %0d FLITS_RECEIVED", m ^ 1));
      counter(m, FLITS_SENT, sent);
      check_bound($sformatf("module %0d FLITS_SENT", m), sent, FLIT_COUNTS[m], FLIT_COUNTS[m]);
    end
    // Every counter of every module reads 0 after a clearing write on an idle link
    for (int m = 0; m < 4; m++)
      for (int index = CRC_ERRORS; index <= DUPLICATES; index++) begin
        reg_write(module_reg(m, index), index[0] ? 32'hFFFF : 0);
        expect_field(module_reg(m, index), 32'hFFFF_FFFF, 0, $sformatf("module %0d counter %0d after write", m, index));
      end
    // Dropped sideband messages
    sideband_inject(0, {8'h7E, 56'h1});
    wait_cycles(10);
    sideband_inject(3, {8'h05, 56'h2});
    wait_cycles(10);
    sideband_inject(1, {8'hFF, 56'h3});
    wait_cycles(20);
    expect_field(REG_SB_DROPPED, 32'hFFFF, 3, "SB_DROPPED after three unknown opcodes");
    reg_write(REG_SB_DROPPED, 32'h1);
    expect_field(REG_SB_DROPPED, 32'hFFFF, 0, "SB_DROPPED after write");
    // Four drops a cycle up to 0xFFF8, then on to saturation
    drop_messages(16'hFFF8 / 4);
    expect_field(REG_SB_DROPPED, 32'hFFFF_FFFF, 32'hFFF8, "SB_DROPPED after 65528 unknown opcodes");
    drop_messages(1);
    expect_field(REG_SB_DROPPED, 32'hFFFF_FFFF, 32'hFFFC, "SB_DROPPED after 65532 unknown opcodes");
    drop_messages(2);
    expect_field(REG_SB_DROPPED, 32'hFFFF_FFFF, 32'hFFFF, "SB_DROPPED saturated");
    reg_write(REG_SB_DROPPED, 0);
    expect_field(REG_SB_DROPPED, 32'hFFFF, 0, "SB_DROPPED after write");
    expect_field(REG_PM_STATUS, 32'h1F1F_1F1F, 32'h0C0C_0C0C, "link up after unknown opcodes");
    drop_collision();
    for (int m = 0; m < 4; m++)
      flit_count_collision(m);
    // Module held in soft reset
    ahb_count = 0;
    ahb_queue(1, REG_SOFT_RESET, 32'h4);
    ahb_queue(0, module_reg(2, LINK_STATUS), 0);
    ahb_queue(1, module_reg(2, REPLAY_TIMEOUT), 32'h99);
    ahb_queue(0, module_reg(3, REPLAY_TIMEOUT), 0);
    ahb_queue(0, REG_ID, 0);
    ahb_queue(0, module_reg(2, LINK_CTRL), 0, 3'b000);
    ahb_run();
    registers.module_reset(2);
    ahb_check("module 2 in soft reset");
    open_loss(2, cycle + 100);
    open_loss(3, cycle + 100);
    wait_cycles(20);
    ahb_count = 0;
    ahb_queue(1, REG_SOFT_RESET, 32'h0);
    ahb_run();
    ahb_check("soft reset released");
    wait_cycles(1);
    read_after_soft_reset(2, 1, "module 2");
    expect_link(4'hF, 8000, "after soft reset of module 2");
    send_flits(2, 5, 2000, "after soft reset");
    send_flits(3, 5, 2000, "after soft reset");
    wait_delivered(4'hF, 2000, "ahb");
    require_traffic(0, 20, "ahb");
    require_traffic(2, 5, "ahb");
    require_traffic(3, 12, "ahb");
  endtask

  // LANE ERRORS AND CRC FAILURES
  // Every beat into module 0 is corrupted from its DESKEW_DONE on, so it
  // never locks and must send RETRAIN when FRAME_LOCK times out.
  task automatic lock_timeout_module0();
    longint start;
    longint deskew_done;
    longint partner_done;
    longint retrain;
    int retrain_before;
    int retrain_after;
    counter(0, RETRAINS, retrain_before);
    start = cycle;
    reg_write(module_reg(0, LINK_CTRL), 32'hFF01);
    wait_sideband(0, SB_DESKEW_DONE, start, 3000, deskew_done);
    if (deskew_done < 0) begin
      log.fail(cycle, "module 0 sent no DESKEW_DONE before the frame lock case");
      return;
    end
    retrain = -1;
    while (retrain < 0 && cycle - deskew_done < 2500) begin
      channel_flip[1] = '0;
      channel_flip[1][4 * physical_lane(int'(cycle % 64), monitor_map[1]) + int'(cycle % 4)] = 1'b1;
      if (sb_seen_cycle[0][SB_RETRAIN] > deskew_done)
        retrain = sb_seen_cycle[0][SB_RETRAIN];
      wait_cycles(1);
    end
    channel_flip[1] = '0;
    partner_done = sb_seen_cycle[1][SB_DESKEW_DONE];
    if (retrain < 0)
      log.fail(cycle, "module 0 sent no RETRAIN with every beat corrupted in FRAME_LOCK");
    else
      check_bound("cycles from the later DESKEW_DONE of pair 0/1 to module 0's RETRAIN without frame lock",
                  int'(retrain - (partner_done > deskew_done ? partner_done : deskew_done)), 1023, 1023 + 24);
    expect_link(4'b0011, 8000, "after the frame lock timeout");
    counter(0, RETRAINS, retrain_after);
    check_bound("module 0 RETRAINS for a software retrain and the frame lock timeout", retrain_after - retrain_before, 2, 2);
    wait_queues_empty(4000, "after the frame lock timeout");
  endtask

  task automatic test_lane_errors();
    int crc_before;
    int crc_after;
    int nak_before;
    int nak_after;
    int received_before;
    int received_after;
    int replay_before;
    int replay_after;
    int retrain_before;
    int retrain_after;
    traffic(4'hF, 1);
    chip_reset(16);
    checks_on = 1;
    expect_link(4'hF, 8000, "lane_errors");
    wait_queues_empty(4000, "lane_errors");
    // Single errors in DATA flits, two in each CRC half, on both pairs
    for (int tx = 0; tx < 4; tx += 2) begin
      reg_write(module_reg(tx + 1, LINK_CTRL), 32'hFF00);
      counter(tx + 1, CRC_ERRORS, crc_before);
      counter(tx + 1, NAKS_SENT, nak_before);
      counter(tx, NAKS_RECEIVED, received_before);
      counter(tx, REPLAYS, replay_before);
      for (int i = 0; i < 4; i++) begin
        flip_beat(tx, i < 2 ? 1 + 2 * i : 4 + i);
        wait_cycles(300);
      end
      flip_bits(tx, 1, 1);
      wait_cycles(300);
      counter(tx + 1, CRC_ERRORS, crc_after);
      counter(tx + 1, NAKS_SENT, nak_after);
      counter(tx, NAKS_RECEIVED, received_after);
      counter(tx, REPLAYS, replay_after);
      check_bound($sformatf("module %0d CRC_ERRORS for 5 errors in DATA flits", tx + 1), crc_after - crc_before, 5, 5);
      check_bound($sformatf("module %0d NAKS_SENT for 5 errors in DATA flits", tx + 1), nak_after - nak_before, 5, 5);
      check_bound($sformatf("module %0d NAKS_RECEIVED for 5 NAKs", tx), received_after - received_before, 5, 5);
      check_bound($sformatf("module %0d REPLAYS for 5 NAKs", tx), replay_after - replay_before, 5, 5);
    end
    // A lost NAK is recovered by the replay timer
    reg_write(module_reg(0, REPLAY_TIMEOUT), 100);
    reg_write(module_reg(0, LINK_CTRL), 32'hFF00);
    counter(0, NAKS_RECEIVED, received_before);
    counter(0, REPLAYS, replay_before);
    flip_bits(0, 1, 1);
    flip_bits(1, 8, 8);
    wait_cycles(400);
    counter(0, NAKS_RECEIVED, received_after);
    counter(0, REPLAYS, replay_after);
    check_bound("module 0 NAKS_RECEIVED with every flit of module 1 corrupted for 64 cycles",
                received_after - received_before, 0, 0);
    check_bound("module 0 REPLAYS by the timer after a lost NAK", replay_after - replay_before, 1, 4);
    wait_queues_empty(4000, "after lost NAK");
    // Errors in NOPs
    traffic(4'b0001, 0);
    wait_delivered(4'b0001, 2000, "before NOP errors");
    wait_cycles(50);
    counter(1, CRC_ERRORS, crc_before);
    counter(1, NAKS_SENT, nak_before);
    flip_bits(0, 3, 200);
    wait_cycles(100);
    counter(1, CRC_ERRORS, crc_after);
    counter(1, NAKS_SENT, nak_after);
    check_bound("module 1 CRC_ERRORS for 3 errors in NOPs", crc_after - crc_before, 3, 3);
    check_bound("module 1 NAKS_SENT for errors in NOPs", nak_after - nak_before, 1, 3);
    expect_field(REG_PM_STATUS, 32'h0808, 32'h0808, "link up after NOP errors");
    traffic(4'b0001, 1);
    wait_cycles(200);
    // Error burst beyond the threshold
    reg_write(module_reg(1, LINK_CTRL), 32'h0800);
    counter(1, RETRAINS, retrain_before);
    flip_bits(0, 16, 8);
    wait_cycles(100);
    expect_link(4'b0011, 8000, "retrain after error burst");
    counter(1, RETRAINS, retrain_after);
    check_bound("module 1 RETRAINS after 16 errors at threshold 8", retrain_after - retrain_before, 1, 4);
    wait_queues_empty(4000, "after error burst");
    lock_timeout_module0();
    // Random errors both ways
    for (int s = 0; s < 4; s++)
      noise_period[s] = 300;
    wait_cycles(3000);
    for (int s = 0; s < 4; s++)
      noise_period[s] = 0;
    expect_link(4'hF, 8000, "after random errors");
    end_traffic(6000, "lane_errors");
    for (int s = 0; s < 4; s++)
      require_traffic(s, 100, "lane_errors");
  endtask

  // LANE REPAIR
  function automatic logic [19:0] channel_map(int s);
    bit dead [LANES];
    for (int lane = 0; lane < LANES; lane++)
      dead[lane] = channel_dead[s][lane] | channel_failed[s][lane];
    return expected_map(dead);
  endfunction

  task automatic check_maps(int s, string what);
    logic [19:0] map;
    map = channel_map(s);
    expect_field(module_reg(s ^ 1, RX_REPAIR_MAP), 32'hF_FFFF, 32'(map), $sformatf("%s: module %0d RX map", what, s ^ 1));
    expect_field(module_reg(s, TX_REPAIR_MAP), 32'hF_FFFF, 32'(map), $sformatf("%s: module %0d TX map", what, s));
    monitor_map[s] = map;
  endtask

  // Lane test of pair 0/1 started by a retrain of module 0, with forced runs on
  // the lanes of runs[1] into module 0. Module 0's TEST_DONE must name the lanes
  // of failed.
  task automatic run_lane_test(logic [67:0] runs [4], logic [67:0] failed, bit unrepairable, string what);
    bit dead [LANES];
    logic [31:0] data;
    longint start;
    for (int lane = 0; lane < LANES; lane++)
      dead[lane] = failed[lane];
    start = cycle;
    reg_write(module_reg(0, LINK_CTRL), 32'h0801);
    arm_runs(runs, start);
    expect_link(4'b0011, 8000, what);
    expect_test_done(0, start, 21'h1F_FFFF, {unrepairable, expected_map(dead)}, what);
    // An unrepairable map is followed by a lane test without runs
    for (int lane = 0; lane < LANES; lane++)
      if (runs[1][lane] && !unrepairable) begin
        reg_read(module_reg(0, LANE_ERRORS + lane), data);
        check_bound($sformatf("%s: module 0 LANE_ERRORS[%0d] after one forced run", what, lane), int'(data[15:0]), 1, 7);
      end
  endtask

  // FORCED RUNS INTO MODULE 0
  // The run rule is checked in each time slot separately, so lanes 23, 39 and
  // 51 of module 0 each fail a lane test with the eighth bit of the run in
  // every slot. A lane's skew moves its run by whole bits, and the next skew
  // is chosen from the slot the last run reached. Pair 0/1 carries no traffic
  // meanwhile, so no first send is missed while the maps change.
  task automatic forced_runs_module0();
    int targets [3] = '{23, 39, 51};
    logic [67:0] runs [4];
    logic [67:0] failed;
    int skew [3];
    int slot [3];
    int target;
    bit done;
    traffic(4'b0011, 0);
    wait_delivered(4'b0011, 3000, "before the forced runs into module 0");
    for (int lane = 0; lane < LANES; lane++) begin
      set_dead(1, lane, 0, 0);
      set_skew(1, lane, 0);
      run_slots_seen[1][lane] = '0;
    end
    channel_failed[1] = '0;
    for (int s = 0; s < 4; s++)
      runs[s] = '0;

    // Repair lane 25 with lane 31 of group 1 is unrepairable, and the test
    // that follows passes both.
    runs[1][25] = 1'b1;
    runs[1][31] = 1'b1;
    runs[1][39] = 1'b1;
    runs[1][51] = 1'b1;
    failed = '0;
    failed[39] = 1'b1;
    failed[51] = 1'b1;
    run_lane_test(runs, failed, 1'b1, "runs on repair lane 25 and lane 31 of group 1");
    check_maps(1, "after the unrepairable lane test");

    for (int k = 0; k < 3; k++) begin
      skew[k] = 0;
      slot[k] = -1;
      for (int t = 0; t < 4; t++)
        if (run_slots_seen[1][targets[k]][t])
          slot[k] = t;
    end
    done = 0;
    for (int attempt = 0; attempt < 10 && !done; attempt++) begin
      runs[1] = '0;
      for (int k = 0; k < 3; k++)
        if (run_slots_seen[1][targets[k]] != 4'hF) begin
          runs[1][targets[k]] = 1'b1;
          // Aim at a missing slot, assuming the run keeps its place in the PRBS
          target = -1;
          for (int t = 3; t >= 0; t--)
            if (!run_slots_seen[1][targets[k]][t])
              target = t;
          if (slot[k] >= 0)
            skew[k] = (skew[k] + target - slot[k] + 4) % 4;
          set_skew(1, targets[k], skew[k]);
        end
      run_lane_test(runs, runs[1], 1'b0, $sformatf("forced runs into module 0, lane test %0d", attempt));
      channel_failed[1] = runs[1];
      check_maps(1, $sformatf("forced runs into module 0, lane test %0d", attempt));
      for (int k = 0; k < 3; k++)
        if (runs[1][targets[k]])
          slot[k] = run_last_slot[1][targets[k]];
      done = 1;
      for (int k = 0; k < 3; k++)
        if (run_slots_seen[1][targets[k]] != 4'hF)
          done = 0;
      if (log.errors > 0)
        break;
    end
    for (int k = 0; k < 3; k++)
      if (run_slots_seen[1][targets[k]] != 4'hF)
        log.fail(cycle, $sformatf("forced runs into module 0 lane %0d reached slots %b only", targets[k],
                                  run_slots_seen[1][targets[k]]));
    if (log.errors > 0)
      return;

    // Without runs the next test passes every lane again
    for (int k = 0; k < 3; k++)
      set_skew(1, targets[k], 0);
    for (int s = 0; s < 4; s++)
      runs[s] = '0;
    channel_failed[1] = '0;
    run_lane_test(runs, '0, 1'b0, "lane test after the forced runs");
    check_maps(1, "lane test after the forced runs");
    traffic(4'b0011, 1);
  endtask

  // Lane 34 into module 0 and lane 33 into module 2 are held at 0 for 6
  // cycles in the count window of one lane test, a run of at least 24 equal
  // bits. Each lane fails and is repaired. Lane 21 into module 2, dead since
  // mid-traffic, is mended first so that group 1 stays repairable.
  task automatic saturating_runs();
    logic [67:0] held [4];
    longint start;
    traffic(4'hF, 0);
    wait_delivered(4'hF, 3000, "before the saturating runs");
    set_dead(3, 21, 0, 0);
    for (int s = 0; s < 4; s++)
      held[s] = '0;
    held[1][34] = 1'b1;
    held[3][33] = 1'b1;
    channel_failed[1] = held[1];
    channel_failed[3] = held[3];
    start = cycle;
    ahb_count = 0;
    ahb_queue(1, module_reg(0, LINK_CTRL), 32'h0801);
    ahb_queue(1, module_reg(2, LINK_CTRL), 32'h0801);
    ahb_run();
    ahb_check("retrains for the saturating runs");
    hold_lanes(held, start, 6);
    expect_link(4'hF, 8000, "saturating runs");
    expect_test_done(0, start, 21'h1F_FFFF, {1'b0, channel_map(1)}, "lane 34 into module 0 held for 24 bits");
    expect_test_done(2, start, 21'h1F_FFFF, {1'b0, channel_map(3)}, "lane 33 into module 2 held for 24 bits");
    check_maps(1, "saturating run on lane 34");
    check_maps(3, "saturating run on lane 33");
    traffic(4'hF, 1);
  endtask

  task automatic test_repair();
    logic [31:0] data;
    bit seen;
    longint start;
    int retrain_before;
    int retrain_after;
    logic [67:0] runs [4];
    // Stuck lanes fail by mismatches (stuck at 1) or by the run rule alone
    // (stuck at 0). A forced run fails a lane by the run rule alone too.
    set_dead(0, 3, 1, 0);
    set_dead(0, 29, 1, 1);
    set_dead(0, 67, 1, 0);
    set_dead(1, 0, 1, 1);
    set_dead(1, 24, 1, 0);
    set_dead(1, 44, 1, 1);
    set_dead(1, 66, 1, 0);
    set_dead(2, 16, 1, 1);
    set_dead(2, 17, 1, 0);
    set_dead(2, 50, 1, 1);
    set_dead(2, 51, 1, 0);
    set_dead(3, 47, 1, 1);
    set_dead(3, 59, 1, 0);
    for (int s = 0; s < 4; s++)
      runs[s] = '0;
    runs[0][42] = 1'b1;
    runs[0][43] = 1'b1;
    runs[3][4] = 1'b1;
    runs[3][33] = 1'b1;
    channel_failed[3] = runs[3];
    for (int s = 0; s < 4; s++)
      monitor_map[s] = channel_map(s);
    traffic(4'hF, 1);
    start = cycle;
    chip_reset(16);
    checks_on = 1;
    arm_runs(runs, start);
    expect_link(4'hF, 8000, "repair");
    // Runs on repair lane 42 and lane 43 make group 2 unrepairable in the
    // first lane test of pair 0/1, which then tests again without them.
    expect_test_done(1, start, 21'h1F_FFFF, {1'b1, channel_map(0)}, "runs on lanes 42 and 43 of group 2");
    expect_test_done(0, start, 21'h1F_FFFF, {1'b0, channel_map(1)}, "first lane test");
    expect_test_done(2, start, 21'h1F_FFFF, {1'b0, channel_map(3)}, "runs on lanes 4 and 33");
    expect_test_done(3, start, 21'h1F_FFFF, {1'b0, channel_map(2)}, "first lane test");
    for (int s = 0; s < 4; s++)
      check_maps(s, "one failed lane per group");
    for (int lane = 0; lane < LANES; lane++)
      if (runs[3][lane]) begin
        reg_read(module_reg(2, LANE_ERRORS + lane), data);
        check_bound($sformatf("module 2 LANE_ERRORS[%0d] after one forced run", lane), int'(data[15:0]), 1, 7);
      end
    for (int m = 0; m < 4; m++)
      expect_field(module_reg(m, LINK_STATUS), 32'h70, 32'h10, $sformatf("module %0d LINK_STATUS after repair", m));
    for (int lane = 0; lane < LANES; lane++) begin
      reg_read(module_reg(1, LANE_ERRORS + lane), data);
      // A self-synchronizing checker sees no error on a lane stuck at 0.
      if (channel_dead[0][lane] && channel_stuck[0][lane] && data[15:0] == 0)
        log.fail(cycle, $sformatf("module 1 LANE_ERRORS[%0d] is 0 on a lane stuck at 1", lane));
      if (!channel_dead[0][lane] && data[15:0] != 0)
        log.fail(cycle, $sformatf("module 1 LANE_ERRORS[%0d] = %0d on a good lane", lane, data[15:0]));
    end
    wait_queues_empty(4000, "repair");
    // A lane dies in mid-traffic, and the next lane test passes lanes 4 and 33
    counter(2, RETRAINS, retrain_before);
    channel_failed[3] = '0;
    set_dead(3, 21, 1, 1);
    monitor_map[3] = channel_map(3);
    monitor_resync[3] = 1;
    wait_cycles(200);
    expect_link(4'b1100, 8000, "repair in mid-traffic");
    check_maps(3, "lane 21 died in mid-traffic");
    counter(2, RETRAINS, retrain_after);
    check_bound("module 2 RETRAINS after a lane died", retrain_after - retrain_before, 1, 4);
    // A second dead lane in group 0
    set_dead(0, 5, 1, 0);
    start = cycle;
    seen = 0;
    while (cycle - start < 4000 && !seen) begin
      reg_read(module_reg(1, LINK_STATUS), data);
      seen = data[5];
      wait_cycles(20);
    end
    if (!seen)
      log.fail(cycle, "module 1 never reported unrepairable with two dead lanes in group 0");
    expect_field(REG_PM_STATUS, 32'h0808, 32'h0000, "link down while unrepairable");
    start = cycle;
    data = 0;
    while (cycle - start < 3000 && data[5:0] != QUEUE_FLITS) begin
      reg_read(REG_QUEUE_STATUS, data);
      wait_cycles(16);
    end
    check_bound("holding queue 0 while unrepairable", int'(data[5:0]), QUEUE_FLITS, QUEUE_FLITS);
    for (int i = 0; i < 64; i++) begin
      if (fab_tx_ready[0] === 1'b1)
        log.fail(cycle, "fab0_tx_ready high with a full holding queue");
      wait_cycles(1);
    end
    set_dead(0, 5, 0, 0);
    expect_link(4'b0011, 12000, "after the second dead lane was mended");
    check_maps(0, "after the second dead lane was mended");
    wait_queues_empty(4000, "repair end");
    forced_runs_module0();
    wait_cycles(200);
    saturating_runs();
    wait_cycles(200);
    end_traffic(6000, "repair");
    for (int s = 0; s < 4; s++)
      require_traffic(s, 100, "repair");
  endtask

  // Polls LINK_STATUS[6] of module m
  task automatic wait_deskew_failed(int m, int timeout, string what);
    logic [31:0] data;
    longint start;
    bit seen;
    start = cycle;
    seen = 0;
    while (cycle - start < timeout && !seen) begin
      reg_read(module_reg(m, LINK_STATUS), data);
      seen = data[6];
      wait_cycles(20);
    end
    if (!seen)
      log.fail(cycle, $sformatf("module %0d never reported a deskew failure: %s", m, what));
  endtask

  // DESKEW CASES OF MODULE 0
  task automatic skew_cases_module0();
    longint start;
    longint marker;
    logic [55:0] payload;
    // Lane 43 alone is the latest, with its marker starting in slot 2, and
    // the spread is one bit beyond the limit.
    for (int lane = 0; lane < LANES; lane++)
      set_skew(1, lane, 2);
    set_skew(1, 43, MAX_SKEW + 3);
    reg_write(module_reg(0, LINK_CTRL), 32'h0801);
    wait_deskew_failed(0, 5000, $sformatf("lane 43 latest by %0d bits, marker from slot 2", MAX_SKEW + 1));
    set_skew(1, 43, 6);
    expect_link(4'b0011, 12000, "lane 43 latest by 4 bits, marker from slot 2");
    wait_queues_empty(4000, "lane 43 latest");
    // A failed run ends its own cases here, to keep it short
    if (log.errors > 0)
      return;

    // Lane 16 is held at 1 until the search has started, so that the search
    // arms in the gap after the next marker. Four ones on lane 16 in the cycle
    // before the following marker then pass for its marker, and that lane
    // stays a cycle off. No aligned marker reaches the deskew output, so the
    // deskew must fail without a DESKEW_DONE.
    for (int lane = 0; lane < LANES; lane++)
      set_skew(1, lane, 0);
    start = cycle;
    reg_write(module_reg(0, LINK_CTRL), 32'h0801);
    while (!(first_test_done(0, start, payload) && first_test_done(1, start, payload)) && cycle - start < 3000)
      wait_cycles(1);
    if (!(first_test_done(0, start, payload) && first_test_done(1, start, payload)))
      log.fail(cycle, "pair 0/1 sent no TEST_DONE after a retrain");
    set_dead(1, 16, 1, 1);
    wait_cycles(100);
    marker = cycle;
    while (phy_rx_lane[0][3:0] !== 4'b1111 && cycle - marker < 64)
      wait_cycles(1);
    wait_cycles(1);
    set_dead(1, 16, 0, 0);
    wait_cycles(14);
    if (phy_rx_lane[0][3:0] !== 4'b0000 || phy_rx_lane[0][4*16 +: 4] !== 4'b0000)
      log.fail(cycle, "no gap on lanes 0 and 16 into module 0 before the early marker");
    channel_flip[1][4*16 +: 4] = 4'b1111;
    wait_cycles(1);
    if (phy_rx_lane[0][3:0] !== 4'b1111)
      log.fail(cycle, "no deskew marker into module 0 after lane 16's early marker");
    channel_flip[1] = '0;
    wait_deskew_failed(0, 2000, "lane 16 a cycle off after an early marker");
    if (sb_seen_cycle[0][SB_DESKEW_DONE] >= start)
      log.fail(cycle, $sformatf("module 0 sent DESKEW_DONE in cycle %0d with lane 16 a cycle off", sb_seen_cycle[0][SB_DESKEW_DONE]));
    expect_link(4'b0011, 12000, "after lane 16 was a cycle off");
    wait_queues_empty(4000, "lane 16 a cycle off");
  endtask

  // DESKEW
  task automatic test_skew();
    logic [31:0] data;
    bit seen;
    longint start;
    int retrains_before;
    int retrains_after;
    for (int s = 0; s < 4; s++) begin
      for (int lane = 0; lane < LANES; lane++)
        set_skew(s, lane, $urandom_range(MAX_SKEW));
      set_skew(s, $urandom_range(16), 0);
      set_skew(s, 40 + $urandom_range(20), MAX_SKEW);
      channel_latency[s] = 4'(s == 0 ? 0 : 2 * s - 1);
    end
    traffic(4'hF, 1);
    chip_reset(16);
    checks_on = 1;
    expect_link(4'hF, 10000, "maximum skew");
    wait_queues_empty(4000, "skew");
    wait_cycles(300);
    // One lane beyond the deskew range
    set_skew(0, 10, 0);
    set_skew(0, 30, MAX_SKEW + 1);
    reg_write(module_reg(1, LINK_CTRL), 32'h0801);
    start = cycle;
    seen = 0;
    while (cycle - start < 5000 && !seen) begin
      reg_read(module_reg(1, LINK_STATUS), data);
      seen = data[6];
      wait_cycles(20);
    end
    if (!seen)
      log.fail(cycle, $sformatf("module 1 never reported a deskew failure with a skew spread of %0d bits", MAX_SKEW + 1));
    expect_field(REG_PM_STATUS, 32'h0808, 32'h0000, "link down after deskew failure");
    set_skew(0, 30, MAX_SKEW);
    expect_link(4'b0011, 12000, "after the skew was brought back in range");
    wait_queues_empty(4000, "skew end");
    skew_cases_module0();
    // Module 2 sees markers from two skew classes with a quiet cycle between
    // them. Each retrain is requested at the same phase of module 3's marker
    // period and the channel latency steps through 16 cycles, so the search
    // of module 2 starts at every phase of the period, inside a group too.
    // The CRC burst threshold is off so that no retrain starts on its own.
    traffic(4'b1100, 0);
    wait_delivered(4'b1100, 3000, "before the skew classes");
    for (int lane = 0; lane < LANES; lane++)
      set_skew(3, lane, lane % 2 == 1 ? MAX_SKEW - 2 + lane % 3 : 0);
    set_skew(3, 57, 0);
    start = cycle;
    reg_write(module_reg(2, LINK_CTRL), 32'h0001);
    expect_link(4'b1100, 4000, "skew classes");
    if (marker_cycle[3] < start)
      log.fail(cycle, "no deskew marker seen on phy3_tx_lane");
    for (int latency = 0; latency < 18; latency++) begin
      channel_latency[3] = 4'(latency % 16);
      // The last two retrains have one late lane each
      if (latency >= 16) begin
        for (int lane = 0; lane < LANES; lane++)
          set_skew(3, lane, 0);
        set_skew(3, latency == 16 ? 12 : 57, MAX_SKEW);
      end
      counter(2, RETRAINS, retrains_before);
      while ((cycle - marker_cycle[3]) % 16 != 0)
        wait_cycles(1);
      reg_write(module_reg(2, LINK_CTRL), 32'h0001);
      wait_cycles(40);
      expect_link(4'b1100, 4000, $sformatf("skew classes at channel latency %0d", latency));
      // A deskew failure would have added a retrain of its own
      counter(2, RETRAINS, retrains_after);
      check_bound($sformatf("module 2 RETRAINS for one retrain at channel latency %0d", latency),
                  retrains_after - retrains_before, 1, 1);
    end
    reg_write(module_reg(2, LINK_CTRL), 32'h0800);
    traffic(4'b1100, 1);
    wait_cycles(300);
    end_traffic(6000, "skew");
    for (int s = 0; s < 4; s++)
      require_traffic(s, 100, "skew");
  endtask

  // SLEEP AND WAKE
  task automatic ensure_awake(string what);
    if (phy_park[0] === 1'b1 || phy_park[1] === 1'b1) begin
      reg_write(REG_PM_WAKE, 32'b0001);
      wait_parked(0, 0, 2000, what);
    end
    expect_link(4'b0011, 8000, what);
  endtask

  // Wakes pair 0/1 if it sleeps and lets module 0's idle count start 20
  // cycles ahead of module 1's, so that module 0 asks and module 1 answers.
  task automatic stagger_sleep();
    reg_write(REG_PM_CTRL, 0);
    send_flits(1, 1, 3000, "opening flit");
    wait_delivered(4'b0010, 4000, "opening flit");
    wait_cycles(100);
    reg_write(REG_PM_CTRL, 32'b0001);
    wait_cycles(20);
    reg_write(REG_PM_CTRL, 32'b0011);
  endtask

  task automatic expect_counters_kept(int errors [2], int naks [2], int retrains [2], string what);
    int value;
    for (int m = 0; m < 2; m++) begin
      counter(m, CRC_ERRORS, value);
      check_bound($sformatf("%s: module %0d CRC_ERRORS", what, m), value, errors[m], errors[m]);
      counter(m, NAKS_SENT, value);
      check_bound($sformatf("%s: module %0d NAKS_SENT", what, m), value, naks[m], naks[m]);
      counter(m, RETRAINS, value);
      check_bound($sformatf("%s: module %0d RETRAINS", what, m), value, retrains[m], retrains[m]);
    end
  endtask

  task automatic test_sleep_wake();
    logic [31:0] data;
    longint seen;
    longint start;
    int requester;
    int acks;
    int refusals;
    int asks;
    int sends;
    int errors_before [2];
    int naks_before [2];
    int retrains_before [2];
    traffic(4'hF, 1);
    chip_reset(16);
    checks_on = 1;
    expect_link(4'hF, 8000, "sleep_wake");
    wait_queues_empty(4000, "sleep_wake");
    wait_cycles(300);
    // Pair 2/3 sleeps and is woken by queued flits
    traffic(4'b1100, 0);
    wait_delivered(4'b1100, 2000, "before sleep of pair 2/3");
    reg_write(REG_IDLE_THRESHOLD, 40);
    reg_write(REG_PM_CTRL, 32'b1100);
    wait_parked(2, 1, 3000, "sleep of pair 2/3");
    wait_parked(3, 1, 3000, "sleep of pair 2/3");
    wait_cycles(30);
    expect_field(REG_PM_STATUS, 32'h1F1F_0000, 32'h1212_0000, "pair 2/3 asleep");
    traffic(4'b1100, 1);
    wait_parked(2, 0, 3000, "wake of pair 2/3 by fabric traffic");
    wait_parked(3, 0, 3000, "wake of pair 2/3 by fabric traffic");
    reg_write(REG_PM_CTRL, 0);
    expect_link(4'b1100, 8000, "wake of pair 2/3");
    // Sleep after traffic, register access while asleep. With a CRC error
    // threshold of 1, the zero lanes of the end that parks first must
    // neither count, nor nak, nor retrain.
    traffic(4'b0011, 0);
    wait_delivered(4'b0011, 2000, "before sleep");
    for (int m = 0; m < 2; m++) begin
      reg_write(module_reg(m, LINK_CTRL), 32'h0100);
      counter(m, CRC_ERRORS, errors_before[m]);
      counter(m, NAKS_SENT, naks_before[m]);
      counter(m, RETRAINS, retrains_before[m]);
    end
    reg_write(REG_IDLE_THRESHOLD, 48);
    reg_write(REG_PM_CTRL, 32'b0011);
    wait_parked(0, 1, 3000, "sleep");
    wait_parked(1, 1, 3000, "sleep");
    wait_cycles(30);
    expect_field(REG_PM_STATUS, 32'h1F1F, 32'h1212, "both asleep");
    expect_counters_kept(errors_before, naks_before, retrains_before, "sleep entry with CRC error threshold 1");
    reg_write(module_reg(0, REPLAY_TIMEOUT), 300);
    reg_check(module_reg(0, REPLAY_TIMEOUT), "register access while asleep");
    reg_check(module_reg(1, LINK_CTRL), "register access while asleep");
    for (int i = 0; i < 60; i++) begin
      if (phy_park[0] !== 1'b1)
        log.fail(cycle, "register access to a sleeping module woke the link");
      wait_cycles(1);
    end
    expect_field(REG_PM_STATUS, 32'h1F1F, 32'h1212, "still asleep after register access");
    // Queued flits on both sides wake the pair at the same time
    tx_on[0] = 1;
    tx_on[1] = 1;
    wait_cycles(30);
    send_flits(0, 1, 3000, "wake by queued flits");
    send_flits(1, 1, 3000, "wake by queued flits");
    expect_link(4'b0011, 8000, "wake by queued flits");
    wait_delivered(4'b0011, 3000, "wake by queued flits");
    expect_counters_kept(errors_before, naks_before, retrains_before, "wake with CRC error threshold 1");
    for (int m = 0; m < 2; m++)
      reg_write(module_reg(m, LINK_CTRL), 32'h0800);
    // A full RX output register keeps the pair awake
    rx_hold[1] = 1;
    send_flits(0, 2, 3000, "RX held");
    start = cycle;
    while (fab_rx_valid[1] !== 1'b1 && cycle - start < 2000)
      wait_cycles(1);
    if (fab_rx_valid[1] !== 1'b1)
      log.fail(cycle, "the flits for the held fab1_rx never reached it");
    for (int i = 0; i < 600; i++) begin
      if (phy_park[0] === 1'b1 || phy_park[1] === 1'b1) begin
        log.fail(cycle, "pair 0/1 parked while fab1_rx_valid waited for ready");
        break;
      end
      wait_cycles(1);
    end
    rx_hold[1] = 0;
    wait_delivered(4'b0001, 2000, "RX released");
    wait_parked(1, 1, 3000, "sleep after RX released");
    // A flit waits on the held fab0_rx while module 1 asks to sleep and its
    // fabric sends again: module 0 refuses and never parks until the fabric
    // has taken its flits, and every flit arrives once.
    wait_parked(0, 1, 3000, "sleep after RX released");
    rx_hold[0] = 1;
    send_flits(1, 1, 3000, "fab0_rx held");
    start = cycle;
    while (fab_rx_valid[0] !== 1'b1 && cycle - start < 2000)
      wait_cycles(1);
    if (fab_rx_valid[0] !== 1'b1)
      log.fail(cycle, "the flit for the held fab0_rx never reached it");
    start = cycle;
    wait_sideband(0, SB_SLEEP_NAK, start, 1000, seen);
    if (seen < 0)
      log.fail(cycle, "module 0 did not refuse sleep with a flit waiting on fab0_rx");
    send_flits(1, 1, 3000, "fab1_tx while fab0_rx is held");
    for (int i = 0; i < 300; i++) begin
      if (phy_park[0] === 1'b1) begin
        log.fail(cycle, "module 0 parked while fab0_rx_valid waited for ready");
        break;
      end
      wait_cycles(1);
    end
    rx_hold[0] = 0;
    wait_delivered(4'b0010, 3000, "fab0_rx released");
    wait_parked(0, 1, 3000, "sleep after fab0_rx released");
    wait_parked(1, 1, 3000, "sleep after fab0_rx released");
    // With IDLE_THRESHOLD 1, module 1 asks to sleep as soon as it is awake,
    // while module 0, woken by its fabric, is still waking or draining. Every
    // such request is refused until module 0's flit has left.
    reg_write(REG_IDLE_THRESHOLD, 1);
    acks = sb_seen_count[0][SB_SLEEP_ACK];
    refusals = sb_seen_count[0][SB_SLEEP_NAK];
    asks = sb_seen_count[1][SB_SLEEP_REQ];
    sends = data_sends[0];
    tx_on[0] = 1;
    start = cycle;
    while (data_sends[0] == sends && cycle - start < 3000)
      wait_cycles(1);
    tx_on[0] = 0;
    if (data_sends[0] == sends)
      log.fail(cycle, "module 0 sent no DATA flit after a wake from its fabric");
    asks = sb_seen_count[1][SB_SLEEP_REQ] - asks;
    wait_cycles(12);
    $display("INFO wake from fab0_tx with IDLE_THRESHOLD 1: module 1 asked to sleep %0d times before module 0's first DATA flit, module 0 refused %0d", asks,
             sb_seen_count[0][SB_SLEEP_NAK] - refusals);
    if (asks == 0)
      log.note(cycle, "module 1 did not ask to sleep during the wake");
    else if (sb_seen_count[0][SB_SLEEP_ACK] != acks || sb_seen_count[0][SB_SLEEP_NAK] - refusals < asks)
      log.fail(cycle, "module 0 did not refuse every SLEEP_REQ that met its wake");
    wait_delivered(4'b0011, 3000, "wake with IDLE_THRESHOLD 1");
    wait_parked(0, 1, 3000, "sleep with IDLE_THRESHOLD 1");
    wait_parked(1, 1, 3000, "sleep with IDLE_THRESHOLD 1");
    reg_write(REG_IDLE_THRESHOLD, 48);
    // A sleep request meets an unacknowledged flit: every flit from module 0
    // is corrupted, so module 1 never sees the ack for its flit.
    reg_write(REG_PM_CTRL, 0);
    ensure_awake("before unacknowledged flit");
    reg_write(module_reg(1, LINK_CTRL), 32'hFF00);
    noise_period[0] = 1;
    send_flits(1, 1, 3000, "unacknowledged flit");
    wait_delivered(4'b0010, 2000, "unacknowledged flit");
    start = cycle;
    reg_write(REG_PM_CTRL, 32'b0011);
    wait_sideband(1, SB_SLEEP_NAK, start, 2000, seen);
    if (sb_seen_cycle[0][SB_SLEEP_REQ] < start)
      log.fail(cycle, "module 0 sent no SLEEP_REQ although idle");
    else if (seen < 0)
      log.fail(cycle, "module 1 did not refuse sleep while its flit was unacknowledged");
    if (phy_park[0] === 1'b1 || phy_park[1] === 1'b1)
      log.fail(cycle, "pair 0/1 parked with an unacknowledged flit");
    noise_period[0] = 0;
    wait_parked(0, 1, 4000, "sleep once the ack got through");
    wait_parked(1, 1, 4000, "sleep once the ack got through");
    reg_write(module_reg(1, LINK_CTRL), 32'h0800);
    // A flit offered during the sleep request, at the requesting module
    for (int k = 0; k < 9; k += 4) begin
      stagger_sleep();
      start = cycle;
      while (sb_seen_cycle[0][SB_SLEEP_REQ] < start && sb_seen_cycle[1][SB_SLEEP_REQ] < start && cycle - start < 4000)
        wait_cycles(1);
      requester = sb_seen_cycle[0][SB_SLEEP_REQ] >= start ? 0 : 1;
      if (sb_seen_cycle[requester][SB_SLEEP_REQ] < start) begin
        log.fail(cycle, "no SLEEP_REQ from the idle pair 0/1");
        break;
      end
      wait_cycles(k);
      send_flits(requester, 1, 3000, "flit during sleep request");
      wait_delivered(4'(1 << requester), 4000, $sformatf("flit %0d cycles after module %0d sent SLEEP_REQ", k, requester));
    end
    // A wake crossing the sleep agreement, at the answering module
    for (int k = 0; k < 6; k += 2) begin
      stagger_sleep();
      start = cycle;
      while (sb_seen_cycle[0][SB_SLEEP_ACK] < start && sb_seen_cycle[1][SB_SLEEP_ACK] < start && cycle - start < 4000)
        wait_cycles(1);
      requester = sb_seen_cycle[0][SB_SLEEP_ACK] >= start ? 0 : 1;
      if (sb_seen_cycle[requester][SB_SLEEP_ACK] < start) begin
        log.note(cycle, "pair 0/1 slept without a SLEEP_ACK, so the requests crossed");
        continue;
      end
      wait_cycles(k);
      send_flits(requester, 1, 3000, "wake crossing sleep");
      wait_delivered(4'(1 << requester), 4000, $sformatf("flit %0d cycles after module %0d sent SLEEP_ACK", k, requester));
    end
    // SLEEP_REQ crossing SLEEP_REQ: both idle counts start together
    reg_write(REG_PM_CTRL, 0);
    send_flits(0, 1, 3000, "before crossing requests");
    wait_delivered(4'b0001, 4000, "before crossing requests");
    wait_cycles(300);
    acks = sb_seen_count[0][SB_SLEEP_ACK] + sb_seen_count[1][SB_SLEEP_ACK];
    start = cycle;
    reg_write(REG_PM_CTRL, 32'b0011);
    wait_parked(0, 1, 3000, "crossing requests");
    wait_parked(1, 1, 3000, "crossing requests");
    if (sb_seen_cycle[0][SB_SLEEP_REQ] < start || sb_seen_cycle[1][SB_SLEEP_REQ] < start)
      log.note(cycle, "the sleep requests of pair 0/1 did not cross");
    else if (sb_seen_count[0][SB_SLEEP_ACK] + sb_seen_count[1][SB_SLEEP_ACK] != acks)
      log.fail(cycle, "SLEEP_ACK sent although the two SLEEP_REQs crossed");
    // Full holding queue while the wake cannot finish
    wait_parked(0, 1, 4000, "sleep before full queue");
    wait_parked(1, 1, 4000, "sleep before full queue");
    set_skew(0, 5, 20);
    tx_on[0] = 1;
    start = cycle;
    data = 0;
    while (cycle - start < 3000 && data[5:0] != QUEUE_FLITS) begin
      reg_read(REG_QUEUE_STATUS, data);
      wait_cycles(16);
    end
    check_bound("holding queue 0 while the wake cannot finish", int'(data[5:0]), QUEUE_FLITS, QUEUE_FLITS);
    for (int i = 0; i < 100; i++) begin
      if (fab_tx_ready[0] === 1'b1)
        log.fail(cycle, "fab0_tx_ready high with a full holding queue");
      wait_cycles(1);
    end
    set_skew(0, 5, 0);
    expect_link(4'b0011, 12000, "wake after the full queue");
    wait_queues_empty(4000, "full queue drain");
    tx_on[0] = 0;
    wait_delivered(4'b0011, 3000, "full queue");
    // Soft reset of a sleeping module
    traffic(4'b0011, 1);
    wait_cycles(300);
    traffic(4'b0011, 0);
    wait_delivered(4'b0011, 3000, "before soft reset while asleep");
    wait_parked(0, 1, 4000, "sleep before soft reset");
    wait_parked(1, 1, 4000, "sleep before soft reset");
    reg_write(REG_PM_CTRL, 0);
    start = cycle;
    reg_write(REG_SOFT_RESET, 32'b0001);
    registers.module_reset(0);
    wait_cycles(12);
    reg_write(REG_SOFT_RESET, 0);
    wait_sideband(0, SB_LINK_RESET, start, 3000, seen);
    if (seen < 0)
      log.fail(cycle, "soft reset of sleeping module 0 sent no LINK_RESET");
    expect_link(4'b0011, 8000, "after soft reset of a sleeping module");
    reg_check(module_reg(0, REPLAY_TIMEOUT), "after soft reset of a sleeping module");
    traffic(4'b0011, 1);
    wait_cycles(400);
    end_traffic(4000, "sleep_wake");
    if (data_sends[0] == 0 || data_sends[1] == 0)
      log.fail(cycle, "the lane monitor framed no DATA flit, sequence numbers after reset unchecked");
    for (int s = 0; s < 4; s++)
      require_traffic(s, 50, "sleep_wake");
  endtask

  // SLEEP ANSWER AFTER A REFUSAL
  // First power manager answer (SLEEP_ACK or SLEEP_NAK) of module m on
  // phy<m>_sb_tx in cycle since or later.
  function automatic bit first_answer(int m, longint since, output logic [7:0] opcode, output longint at);
    foreach (pm_message_cycle[m][i])
      if (pm_message_cycle[m][i] >= since
          && (pm_message_opcode[m][i] == SB_SLEEP_ACK || pm_message_opcode[m][i] == SB_SLEEP_NAK)) begin
        opcode = pm_message_opcode[m][i];
        at = pm_message_cycle[m][i];
        return 1;
      end
    opcode = '0;
    at = -1;
    return 0;
  endfunction

  // Module 0 asks to sleep and the bench holds its request back from module
  // 1. Once module 1 asks in turn, the bench refuses module 0's request with
  // SLEEP_NAK at phy0_sb_rx in cycle C, one cycle ahead of module 1's
  // request. The refusal reaches the power manager in C+2 (2 cycles from the
  // pin), so module 0 is awake, idle and has auto-sleep on from C+3, when the
  // request reaches it. The answer leaves 2 cycles after the decision, in
  // C+5, or up to two cycles later where the request meets an offer. The
  // delay between the two PM_CTRL writes steps module 1's request over the
  // eight phases of module 0's slots.
  task automatic refusal_then_request(int offset);
    longint start;
    longint seen;
    longint refusal;
    logic [7:0] opcode;
    longint answer;
    int held;
    string what;
    what = $sformatf("SLEEP_REQ one cycle after SLEEP_NAK, PM_CTRL writes %0d cycles apart", offset);
    wait_cycles(40);
    held = sb_held[1];
    sb_hold_opcode[1] = SB_SLEEP_REQ;
    sb_hold_on[1] = 1;
    start = cycle;
    reg_write(REG_PM_CTRL, 32'b0001);
    wait_sideband(0, SB_SLEEP_REQ, start, 400, seen);
    if (seen < 0) begin
      log.fail(cycle, $sformatf("%s: idle module 0 sent no SLEEP_REQ", what));
      sb_hold_on[1] = 0;
      return;
    end
    wait_cycles(offset);
    start = cycle;
    reg_write(REG_PM_CTRL, 32'b0011);
    wait_sideband(1, SB_SLEEP_REQ, start, 400, seen);
    if (seen < 0) begin
      log.fail(cycle, $sformatf("%s: idle module 1 sent no SLEEP_REQ", what));
      sb_hold_on[1] = 0;
      return;
    end
    while (cycle < seen + sideband_latency[1] - 1)
      @(negedge clk);
    refusal = cycle;
    sideband_inject(0, {SB_SLEEP_NAK, 56'h0});
    wait_cycles(16);
    sb_hold_on[1] = 0;
    if (sb_held[1] == held)
      log.fail(cycle, $sformatf("%s: module 0's SLEEP_REQ was not held back from module 1", what));
    if (!first_answer(0, refusal + 1, opcode, answer))
      log.fail(cycle, $sformatf("%s: module 0 gave no answer to the SLEEP_REQ at phy0_sb_rx in cycle %0d (SLEEP_NAK in %0d)",
                                what, refusal + 1, refusal));
    else if (opcode != SB_SLEEP_ACK || answer < refusal + 5 || answer > refusal + 7)
      log.fail(answer, $sformatf("%s: idle module 0 answered %s in cycle %0d to the SLEEP_REQ at phy0_sb_rx in cycle %0d (SLEEP_NAK in %0d), expected SLEEP_ACK in cycles %0d to %0d",
                                 what, message_name({opcode, 56'h0}), answer, refusal + 1, refusal, refusal + 5, refusal + 7));
    else
      $display("INFO %s: SLEEP_NAK at phy0_sb_rx in cycle %0d, SLEEP_ACK %0d cycles after the request", what, refusal, answer - refusal - 1);
    wait_parked(0, 1, 3000, what);
    wait_parked(1, 1, 3000, what);
    reg_write(REG_PM_CTRL, 0);
    reg_write(REG_PM_WAKE, 32'b0001);
    wait_parked(0, 0, 2000, {what, ", wake"});
    expect_link(4'b0011, 8000, {what, ", wake"});
  endtask

  // Pair 2/3 on a 7-cycle sideband and 4-cycle lanes with IDLE_THRESHOLD 0
  // and every module on auto-sleep. Flits on fab3_tx and fab0_tx wake both
  // pairs, and once they are delivered each pair must sleep again. The start
  // of the flits steps by a cycle each time, which moves the phase at which
  // the two requests of pair 2/3 meet. An ack reaches the sender within a
  // replay round trip and a sleep handshake takes two sideband crossings, so
  // SLEEP_AGAIN_CYCLES leaves room for many refused requests.
  localparam int SLEEP_AGAIN_CYCLES = 1000;

  task automatic sleep_again_after_wake(int offset);
    int refusals [4];
    longint start;
    bit parked;
    string what;
    what = $sformatf("sleep again after a wake by 12 flits, IDLE_THRESHOLD 0, offset %0d", offset);
    reg_write(REG_IDLE_THRESHOLD, 0);
    reg_write(REG_PM_CTRL, 32'hF);
    for (int m = 0; m < 4; m++)
      wait_parked(m, 1, 3000, {what, ", first sleep"});
    wait_cycles(40 + offset);
    for (int m = 0; m < 4; m++)
      refusals[m] = sb_seen_count[m][SB_SLEEP_NAK];
    fork
      send_flits(3, 12, 4000, what);
      send_flits(0, 12, 4000, what);
    join
    wait_delivered(4'b1001, 4000, what);
    start = cycle;
    parked = 0;
    while (!parked && cycle - start < SLEEP_AGAIN_CYCLES) begin
      parked = 1;
      for (int m = 0; m < 4; m++)
        if (phy_park[m] !== 1'b1)
          parked = 0;
      wait_cycles(1);
    end
    for (int m = 0; m < 4; m++) begin
      $display("INFO %s: module %0d sent %0d SLEEP_NAK after the wake", what, m, sb_seen_count[m][SB_SLEEP_NAK] - refusals[m]);
      if (phy_park[m] !== 1'b1)
        log.fail(cycle, $sformatf("%s: module %0d not parked %0d cycles after the flits were delivered (%0d SLEEP_NAK sent since the wake)",
                                  what, m, SLEEP_AGAIN_CYCLES, sb_seen_count[m][SB_SLEEP_NAK] - refusals[m]));
    end
    reg_write(REG_PM_CTRL, 0);
    reg_write(REG_IDLE_THRESHOLD, 32'h0100);
  endtask

  task automatic test_sleep_after_refusal();
    channel_latency[2] = 4'd4;
    channel_latency[3] = 4'd4;
    sideband_latency[2] = 5'd7;
    sideband_latency[3] = 5'd7;
    chip_reset(16);
    checks_on = 1;
    expect_link(4'hF, 8000, "sleep_after_refusal");
    reg_write(REG_IDLE_THRESHOLD, 30);
    for (int offset = 0; offset < 8; offset++)
      refusal_then_request(offset);
    for (int offset = 0; offset < 4; offset++)
      sleep_again_after_wake(offset);
    // The lanes of a parked pair are quiet, so their latencies change here
    if (phy_park[2] === 1'b1 && phy_park[3] === 1'b1) begin
      channel_latency[2] = 4'd0;
      channel_latency[3] = 4'd0;
      sideband_latency[2] = 5'd4;
      sideband_latency[3] = 5'd4;
    end
    reg_write(REG_PM_WAKE, 32'hF);
    expect_link(4'hF, 8000, "sleep_after_refusal, wake at the end");
    require_traffic(0, 48, "sleep_after_refusal");
    require_traffic(3, 48, "sleep_after_refusal");
  endtask

  // Software retrains of both modules of a pair at once. Pair 0/1 sets both
  // bits while asleep, where they wait, and takes them as the wake brings
  // both ends up together. Pair 2/3 gets back-to-back writes, module 3 first.
  // With the 11 wait states of a module access (Fleabane-D2D interface,
  // AHB-Lite slave) module 2's bit rises 12 cycles after module 3's, in the
  // cycle module 2 takes module 3's RETRAIN over the 4-cycle sideband. Module
  // 2 then takes the RETRAIN, sends none and clears its bit (Fleabane-D2D
  // interface, Requests that meet), and each end counts one retrain.
  task automatic software_retrain_pairs();
    int count_before [4];
    int count_after [4];
    int locked [4];
    longint seen [4];
    longint start;
    longint second_bit;
    bit meet;
    string what;
    traffic(4'b0011, 0);
    wait_delivered(4'b0011, 3000, "before sleep");
    reg_write(REG_IDLE_THRESHOLD, 48);
    reg_write(REG_PM_CTRL, 32'b0011);
    wait_parked(0, 1, 3000, "sleep before the retrains");
    wait_parked(1, 1, 3000, "sleep before the retrains");
    reg_write(REG_PM_CTRL, 0);
    for (int m = 0; m < 4; m++)
      counter(m, RETRAINS, count_before[m]);
    reg_write(module_reg(0, LINK_CTRL), 32'h0801);
    reg_write(module_reg(1, LINK_CTRL), 32'h0801);
    start = cycle;
    reg_write(REG_PM_WAKE, 32'b0001);
    for (int pair = 0; pair < 2; pair++) begin
      meet = 0;
      if (pair == 1) begin
        start = cycle;
        ahb_count = 0;
        ahb_queue(1, module_reg(3, LINK_CTRL), 32'h0801);
        ahb_queue(1, module_reg(2, LINK_CTRL), 32'h0801);
        ahb_run();
        ahb_check("retrain writes");
        second_bit = ahb_ops[1].address_cycle + RETRAIN_BIT_CYCLES;
        wait_sideband(3, SB_RETRAIN, start, 3000, seen[3]);
        meet = seen[3] >= 0 && second_bit == seen[3] + sideband_latency[3] + PIN_TO_FLAG - 1;
      end
      what = $sformatf("software retrain on both modules of pair %0d/%0d", 2 * pair, 2 * pair + 1);
      if (meet) begin
        snapshot_locked(locked);
        expect_link(4'b1100, 8000, what);
        $display("INFO %s: module 3 sent RETRAIN in cycle %0d, module 2's bit met it in cycle %0d", what, seen[3], second_bit);
        if (sb_seen_cycle[2][SB_RETRAIN] >= start)
          log.fail(cycle, $sformatf("%s: module 2 sent RETRAIN in cycle %0d although its bit met module 3's RETRAIN in cycle %0d", what,
                                    sb_seen_cycle[2][SB_RETRAIN], second_bit));
        for (int m = 2; m < 4; m++) begin
          counter(m, RETRAINS, count_after[m]);
          check_bound($sformatf("%s: module %0d RETRAINS", what, m), count_after[m] - count_before[m], 1, 1);
          expect_field(module_reg(m, LINK_CTRL), 32'h1, 32'h0, $sformatf("%s: module %0d LINK_CTRL[0]", what, m));
        end
        expect_one_training(pair, locked, what);
        continue;
      end
      wait_sideband(2 * pair, SB_RETRAIN, start, 3000, seen[2 * pair]);
      wait_sideband(2 * pair + 1, SB_RETRAIN, start, 3000, seen[2 * pair + 1]);
      snapshot_locked(locked);
      expect_link(4'(3 << 2 * pair), 8000, what);
      if (seen[2 * pair] < 0 || seen[2 * pair + 1] < 0) begin
        log.fail(cycle, $sformatf("%s: RETRAIN in cycles %0d and %0d", what, seen[2 * pair], seen[2 * pair + 1]));
        continue;
      end
      $display("INFO %s: RETRAIN sent in cycles %0d and %0d", what, seen[2 * pair], seen[2 * pair + 1]);
      for (int m = 2 * pair; m < 2 * pair + 2; m++)
        counter(m, RETRAINS, count_after[m]);
      // Sent less than a one-way sideband latency apart, the two crossed and
      // neither end counts the other's. Otherwise one end took the other's
      // RETRAIN first and then restarted its lane test with its own.
      expect_one_training(pair, locked, what);
      if (seen[2 * pair] - seen[2 * pair + 1] < 10 && seen[2 * pair + 1] - seen[2 * pair] < 10) begin
        for (int m = 2 * pair; m < 2 * pair + 2; m++)
          check_bound($sformatf("%s: module %0d RETRAINS", what, m), count_after[m] - count_before[m], 1, 1);
      end else begin
        log.note(cycle, $sformatf("%s: the RETRAINs did not cross", what));
        for (int m = 2 * pair; m < 2 * pair + 2; m++)
          check_bound($sformatf("%s: module %0d RETRAINS", what, m), count_after[m] - count_before[m], 1, 2);
      end
    end
    reg_write(REG_IDLE_THRESHOLD, 32'h0100);
    traffic(4'b0011, 1);
  endtask

  localparam int LATE_CHECK_LANES [3] = '{0, 33, 67};

  // Sideband and lane latency of pair 2/3 in late_partner_lane_tests, which
  // +late_sideband= and +late_lane= can raise to measure the margin
  int late_sideband;
  int late_lane;

  initial begin
    late_sideband = 16;
    late_lane = 0;
    void'($value$plusargs("late_sideband=%d", late_sideband));
    void'($value$plusargs("late_lane=%d", late_lane));
  end

  // LANE TEST WITH A LATE PARTNER
  // Pair 2/3 with a sideband latency of 16 cycles each way, so that the end
  // that starts a lane test is about 24 cycles ahead of its partner: a
  // software retrain of each end, a soft reset of each end, and crossing soft
  // resets 40 cycles apart, in which the first request reaches a partition
  // still in reset and is sent again. Every lane test must pass each lane
  // without a PRBS mismatch at both ends. The pair carries no traffic while
  // its ends are reset, because the loss windows assume the bench's 4 cycles.
  task automatic late_partner_lane_tests();
    int locked [4];
    int retrains [4];
    logic [31:0] data;
    longint start;
    string what;
    traffic(4'b1100, 0);
    wait_delivered(4'b1100, 3000, "before the 16-cycle sideband");
    wait_cycles(40);
    sideband_latency[2] = 5'(late_sideband);
    sideband_latency[3] = 5'(late_sideband);
    channel_latency[2] = 4'(late_lane);
    channel_latency[3] = 4'(late_lane);
    for (int k = 0; k < 6; k++) begin
      snapshot_locked(locked);
      start = cycle;
      case (k)
        0, 1: begin
          what = $sformatf("software retrain of module %0d with a %0d-cycle sideband", 2 + k, late_sideband);
          traffic(4'b1100, 1);
          reg_write(module_reg(2 + k, LINK_CTRL), 32'h0801);
        end
        2, 3: begin
          what = $sformatf("soft reset of module %0d with a %0d-cycle sideband", k, late_sideband);
          write_soft_reset(4'(1 << k));
          wait_cycles(12);
          write_soft_reset(4'b0000);
        end
        default: begin
          what = $sformatf("soft resets of modules %0d and %0d 40 cycles apart with a %0d-cycle sideband", k - 2, 7 - k,
                          late_sideband);
          write_soft_reset(4'(1 << (k - 2)));
          wait_cycles(40);
          write_soft_reset(4'b1100);
          wait_cycles(20);
          write_soft_reset(4'(1 << (7 - k)));
          wait_cycles(40);
          write_soft_reset(4'b0000);
        end
      endcase
      expect_link(4'b1100, 8000, what);
      end_loss(4'b1100);
      expect_one_training(1, locked, what);
      expect_test_done(2, start, 21'h1F_FFFF, {1'b0, channel_map(3)}, what);
      expect_test_done(3, start, 21'h1F_FFFF, {1'b0, channel_map(2)}, what);
      // Without skew every lane sees its partner's pattern at the same time
      foreach (LATE_CHECK_LANES[i])
        for (int m = 2; m < 4; m++) begin
          reg_read(module_reg(m, LANE_ERRORS + LATE_CHECK_LANES[i]), data);
          if (data[15:0] != 0)
            log.fail(cycle, $sformatf("%s: module %0d LANE_ERRORS[%0d] = %0d", what, m, LATE_CHECK_LANES[i], data[15:0]));
        end
      traffic(4'b1100, 0);
      wait_delivered(4'b1100, 3000, what);
    end
    wait_cycles(40);
    sideband_latency[2] = 5'd4;
    sideband_latency[3] = 5'd4;
    channel_latency[2] = 4'd0;
    channel_latency[3] = 4'd0;
    traffic(4'b1100, 1);
  endtask

  // Module 0's software retrain bit rises in the cycle its partition takes
  // module 1's LINK_RESET request (delay 0), or while the reply is still owed
  // (delay 1). The address phase follows the request at phy1_sb_tx by 1 or 2
  // cycles, and the bit reaches the partition RETRAIN_BIT_CYCLES after it
  // (Fleabane-D2D interface, Register timing). The request takes the
  // sideband latency to phy0_sb_rx and PIN_TO_FLAG - 1 cycles more to be
  // taken. The sideband from module 1 to module 0 therefore takes 5 cycles
  // here, set while module 1 is in reset and no message is on it, so that
  // the two meet in one cycle. The retrain must wait for the reply and then
  // go out as RETRAIN, counted once. Module 0's CRC error threshold is off,
  // because the idle lanes of module 1 in reset would otherwise start a
  // retrain of their own.
  task automatic retrain_meets_link_reset();
    int requests;
    int retrains_sent;
    int count_before;
    int count_after;
    int locked [4];
    logic [31:0] data;
    string what;
    traffic(4'b0011, 0);
    wait_delivered(4'b0011, 3000, "before the retrain meets a link-reset");
    reg_write(module_reg(0, LINK_CTRL), 32'h0000);
    for (int delay = 0; delay < 2; delay++) begin
      what = $sformatf("module 0 retrain bit %0s module 1's LINK_RESET request", delay ? "while the reply to" : "in the cycle it takes");
      counter(0, RETRAINS, count_before);
      requests = request_count[1];
      retrains_sent = sb_seen_count[0][SB_RETRAIN];
      snapshot_locked(locked);
      write_soft_reset(4'b0010);
      wait_cycles(12);
      sideband_latency[1] = 5'(RETRAIN_BIT_CYCLES + 2 - PIN_TO_FLAG);
      write_soft_reset(4'b0000);
      while (request_count[1] == requests)
        @(negedge clk);
      wait_cycles(delay);
      reg_write(module_reg(0, LINK_CTRL), 32'h0001);
      if (ahb_ops[0].address_cycle + RETRAIN_BIT_CYCLES != request_cycle[1] + sideband_latency[1] + PIN_TO_FLAG - 1 + delay)
        log.fail(cycle, $sformatf("%s: retrain bit from cycle %0d, LINK_RESET request taken in cycle %0d", what,
                                  ahb_ops[0].address_cycle + RETRAIN_BIT_CYCLES, request_cycle[1] + sideband_latency[1] + PIN_TO_FLAG - 1));
      sideband_latency[1] = 5'd4;
      expect_link(4'b0011, 8000, what);
      end_loss(4'b0011);
      counter(0, RETRAINS, count_after);
      check_bound({what, ": RETRAIN messages of module 0"}, sb_seen_count[0][SB_RETRAIN] - retrains_sent, 1, 1);
      check_bound({what, ": module 0 RETRAINS"}, count_after - count_before, 1, 1);
      expect_field(module_reg(0, LINK_CTRL), 32'h1, 32'h0, {what, ": LINK_CTRL[0] after the retrain"});
      expect_one_training(0, locked, what);
      check_lost_flits(0, what);
    end
    reg_write(module_reg(0, LINK_CTRL), 32'h0800);
    traffic(4'b0011, 1);
  endtask

  // LINK RESET AT THE PARTNER
  task automatic test_link_reset();
    int nak_before;
    int nak_after;
    int duplicates_before;
    int duplicates_after;
    int replays_after;
    int lowest;
    traffic(4'hF, 1);
    chip_reset(16);
    checks_on = 1;
    expect_link(4'hF, 8000, "link_reset");
    wait_queues_empty(4000, "link_reset");
    // A flit cut on fab1_rx by the partner's reset
    for (int i = 0; i < 3; i++) begin
      wait_flit_start(1, 1 + 2 * i + (i == 0 ? 2 : 0), 200);
      rx_hold[1] = 1;
      soft_reset_module(0, 6 + 5 * i, 0, $sformatf("partner reset with fab1_rx held, case %0d", i));
      expect_link(4'b0011, 8000, "link reset");
      check_lost_flits(1, "link reset with fab1_rx held");
      wait_cycles(100);
      rx_hold[1] = 0;
      wait_cycles(300);
    end
    wait_queues_empty(4000, "link_reset");
    // Lost acks make module 0 replay flits module 1 already holds, and
    // module 3 those module 2 holds
    for (int tx = 0; tx < 4; tx += 3) begin
      reg_write(module_reg(tx, REPLAY_TIMEOUT), 64);
      reg_write(module_reg(tx, LINK_CTRL), 32'hFF00);
      counter(tx ^ 1, NAKS_SENT, nak_before);
      counter(tx ^ 1, DUPLICATES, duplicates_before);
      // Errors go into the first half, whose CRC0 carries the ack
      for (int i = 0; i < 24; i++)
        flip_beat(tx ^ 1, 1);
      wait_cycles(600);
      counter(tx ^ 1, NAKS_SENT, nak_after);
      counter(tx ^ 1, DUPLICATES, duplicates_after);
      counter(tx, REPLAYS, replays_after);
      $display("INFO module %0d REPLAYS %0d, module %0d DUPLICATES %0d to %0d", tx, replays_after, tx ^ 1, duplicates_before, duplicates_after);
      check_bound($sformatf("module %0d NAKS_SENT while receiving duplicates", tx ^ 1), nak_after - nak_before, 0, 0);
      check_bound($sformatf("module %0d DUPLICATES after lost acks", tx ^ 1), duplicates_after - duplicates_before, 1, 1000);
    end
    software_retrain_pairs();
    late_partner_lane_tests();
    retrain_meets_link_reset();
    // Throughput after a retrain in mid-traffic
    reg_write(module_reg(0, LINK_CTRL), 32'h0801);
    wait_cycles(40);
    expect_link(4'b0011, 8000, "retrain");
    wait_queues_empty(4000, "after retrain");
    wait_cycles(64);
    measure_throughput(1024, lowest);
    $display("FIGURE link_bits_per_cycle %0d", lowest);
    check_bound("link_bits_per_cycle after retrain", lowest, 256, 256);
    end_traffic(4000, "link_reset");
    for (int s = 0; s < 4; s++)
      require_traffic(s, 100, "link_reset");
  endtask


  // RETRAIN IN THE LANE TEST
  // Every cycle of these cases is taken from the pins, with the message
  // timing at the top of this file.
  localparam int RETRAIN_BOUND = 2048;
  // A module read holds the AHB for its address phase and its 11 wait states
  // (Fleabane-D2D interface, AHB-Lite slave), with 2 cycles of margin.
  localparam int READ_SPAN = MODULE_WAIT_STATES + 3;
  localparam int STATE_ACTIVE = 7;

  typedef struct {
    longint      cycle;
    int          module_index;
    bit          received;
    logic [63:0] data;
  } message_t;

  typedef struct {
    longint cycle;
    string  text;
  } trace_line_t;

  string       trace_run;                 // run that owns the traced case
  string       trace_case;                // empty while no case is traced
  int          trace_pair;
  message_t    case_messages [$];
  trace_line_t trace_lines [$];           // in cycle order, printed at the end of the case
  int          traced_state [4];          // last LINK_STATUS[3:0] read, -1 before the first
  longint      traced_cycle [4];          // cycle whose state that read returned

  initial begin
    trace_run = "retrain_in_lane_test";
    trace_case = "";
    trace_pair = 0;
  end

  // String literals of different lengths in one conditional expression are
  // padded by some simulators, so each name is returned on its own.
  function automatic string message_name(logic [63:0] message);
    string name;
    case (message[63:56])
      SB_LINK_RESET: begin
        name = "LINK_RESET request";
        if (message[8])
          name = "LINK_RESET reply";
        return name;
      end
      SB_RETRAIN: return "RETRAIN";
      SB_TEST_DONE: begin
        name = $sformatf("TEST_DONE map %h", message[19:0]);
        if (message[20])
          name = {name, " unrepairable"};
        return name;
      end
      SB_DESKEW_DONE: return "DESKEW_DONE";
      SB_LOCKED: return "LOCKED";
      SB_SLEEP_REQ: return "SLEEP_REQ";
      SB_SLEEP_ACK: return "SLEEP_ACK";
      SB_SLEEP_NAK: return "SLEEP_NAK";
      SB_WAKE_REQ: return "WAKE_REQ";
      SB_WAKE_ACK: return "WAKE_ACK";
      default: return $sformatf("opcode %h", message[63:56]);
    endcase
  endfunction

  function automatic string state_name(int code);
    case (code)
      0: return "RESET";
      1: return "LANE_TEST";
      2: return "TEST_WAIT";
      3: return "DESKEW";
      4: return "DESKEW_WAIT";
      5: return "FRAME_LOCK";
      6: return "LOCK_WAIT";
      7: return "ACTIVE";
      8: return "PARK";
      default: return $sformatf("code %0d", code);
    endcase
  endfunction

  // Lines reach the trace out of order, because a register read returns an
  // earlier cycle's state and a retrain is known only from its message.
  function automatic void trace_note(longint at, string text);
    trace_line_t line;
    int i;
    line.cycle = at;
    line.text = text;
    i = trace_lines.size();
    while (i > 0 && trace_lines[i - 1].cycle > at)
      i--;
    trace_lines.insert(i, line);
  endfunction

  task automatic trace_flush();
    foreach (trace_lines[i])
      $display("RETRAIN_TRACE %s: cycle %0d %s", trace_case, trace_lines[i].cycle, trace_lines[i].text);
    trace_lines.delete();
  endtask

  // Sideband messages of the traced pair, sent and received
  always @(posedge clk)
    if (trace_case != "" && core_rst_n)
      for (int m = 2 * trace_pair; m < 2 * trace_pair + 2; m++)
        for (int direction = 0; direction < 2; direction++)
          if ((direction == 1 ? phy_sb_rx_valid[m] : phy_sb_tx_valid[m]) === 1'b1) begin
            message_t message;
            string verb;
            verb = "sent";
            if (direction == 1)
              verb = "received";
            message.cycle = cycle;
            message.module_index = m;
            message.received = direction == 1;
            message.data = direction == 1 ? phy_sb_rx_data[m] : phy_sb_tx_data[m];
            case_messages.push_back(message);
            trace_note(cycle, $sformatf("module %0d %s %s", m, verb, message_name(message.data)));
          end

  // First message with the opcode that module m sent (or received) in cycles
  // first to last, -1 if none
  function automatic longint message_cycle(int m, bit received, logic [7:0] opcode, longint first, longint last);
    foreach (case_messages[i])
      if (case_messages[i].module_index == m && case_messages[i].received == received
          && case_messages[i].data[63:56] == opcode && case_messages[i].cycle >= first
          && case_messages[i].cycle <= last)
        return case_messages[i].cycle;
    return -1;
  endfunction

  function automatic int message_count(int m, bit received, logic [7:0] opcode, longint first, longint last);
    int count;
    count = 0;
    foreach (case_messages[i])
      if (case_messages[i].module_index == m && case_messages[i].received == received
          && case_messages[i].data[63:56] == opcode && case_messages[i].cycle >= first
          && case_messages[i].cycle <= last)
        count++;
    return count;
  endfunction

  task automatic trace_state(int m);
    logic [31:0] data;
    reg_read(module_reg(m, LINK_STATUS), data);
    traced_cycle[m] = ahb_ops[0].address_cycle + MODULE_READ_CYCLE;
    if (int'(data[3:0]) != traced_state[m])
      trace_note(traced_cycle[m], $sformatf("module %0d LINK_STATUS %s", m, state_name(int'(data[3:0]))));
    traced_state[m] = int'(data[3:0]);
  endtask

  // Reads LINK_STATUS of both ends in turn while a read still ends before
  // cycle last
  task automatic trace_pair_until(longint last);
    int m;
    m = 2 * trace_pair;
    while (cycle + READ_SPAN < last) begin
      trace_state(m);
      m = m ^ 1;
    end
  endtask

  // Sets LINK_CTRL[0] of module first_module, and then of second_module
  // unless it is -1, back to back with the first address phase in cycle first
  task automatic retrain_writes(int first_module, int second_module, longint first, output longint address [2]);
    int modules [2];
    int count;
    modules[0] = first_module;
    modules[1] = second_module;
    count = second_module < 0 ? 1 : 2;
    trace_pair_until(first);
    while (cycle < first)
      @(negedge clk);
    ahb_count = 0;
    for (int i = 0; i < count; i++)
      ahb_queue(1, module_reg(modules[i], LINK_CTRL), 32'h0801);
    ahb_run();
    ahb_check("retrain write");
    address[1] = -1;
    for (int i = 0; i < count; i++) begin
      address[i] = ahb_ops[i].address_cycle;
      trace_note(address[i], $sformatf("module %0d LINK_CTRL[0] written, bit set from cycle %0d", modules[i],
                                       address[i] + RETRAIN_BIT_CYCLES));
    end
    if (address[0] != first)
      log.fail(cycle, $sformatf("%s %s: LINK_CTRL write to module %0d in cycle %0d, planned for %0d",
                                trace_run, trace_case, first_module, address[0], first));
  endtask

  // Cycle in which module m took the retrain written with its address phase
  // in cycle address, from its RETRAIN on phy<m>_sb_tx, -1 if none was sent
  task automatic retrain_taken_cycle(int m, longint address, output longint taken);
    longint seen;
    wait_sideband(m, SB_RETRAIN, address + RETRAIN_BIT_CYCLES + TAKEN_TO_PIN, 600, seen);
    taken = seen < 0 ? -1 : seen - TAKEN_TO_PIN;
    if (taken < 0)
      log.fail(cycle, $sformatf("%s %s: module %0d sent no RETRAIN after its LINK_CTRL write", trace_run, trace_case, m));
    else
      trace_note(taken, $sformatf("module %0d takes the retrain", m));
  endtask

  // Module m must have taken its retrain in cycle taken in LANE_TEST or in
  // TEST_WAIT, with or without its partner's TEST_DONE, as the messages
  // since the start of its lane test show.
  task automatic check_retrain_state(int m, longint taken, longint lane_test_start, bit in_test_wait, bit partner_done);
    longint own_done;
    longint heard;
    own_done = message_cycle(m, 0, SB_TEST_DONE, lane_test_start, taken + TAKEN_TO_PIN);
    heard = message_cycle(m, 1, SB_TEST_DONE, lane_test_start, taken - PIN_TO_FLAG + 1);
    if (taken < 0)
      return;
    if (!in_test_wait && own_done >= 0)
      log.fail(cycle, $sformatf("%s %s: module %0d sent TEST_DONE in cycle %0d, so its retrain in %0d was not in LANE_TEST",
                                trace_run, trace_case, m, own_done, taken));
    if (in_test_wait && (own_done < 0 || own_done > taken))
      log.fail(cycle, $sformatf("%s %s: module %0d was not in TEST_WAIT at its retrain in cycle %0d",
                                trace_run, trace_case, m, taken));
    if (partner_done && (heard < 0 || heard > taken - PIN_TO_FLAG))
      log.fail(cycle, $sformatf("%s %s: module %0d had no TEST_DONE from its partner at its retrain in cycle %0d",
                                trace_run, trace_case, m, taken));
    if (!partner_done && heard >= 0)
      log.fail(cycle, $sformatf("%s %s: module %0d had its partner's TEST_DONE (cycle %0d) at its retrain in cycle %0d",
                                trace_run, trace_case, m, heard, taken));
  endtask

  // A DATA flit of module m on its lanes in cycle at. It is in the window
  // then, because no ack can come back within the flit.
  function automatic bit data_on_lanes(int m, longint at);
    foreach (data_starts[m][i])
      if (data_starts[m][i] <= at && data_starts[m][i] > at - 8)
        return 1;
    return 0;
  endfunction

  // Reads LINK_STATUS of both ends from the first retrain taken until both
  // are ACTIVE. After a miss a link-reset of near brings the pair back for
  // the next case, and trained is 0.
  task automatic wait_both_active(int near, int far, longint first_taken, bit [3:0] mask, string what,
                                  output longint both_active, output bit trained);
    both_active = -1;
    while (first_taken >= 0 && both_active < 0 && cycle < first_taken + RETRAIN_BOUND + READ_SPAN) begin
      trace_state(near);
      trace_state(far);
      if (traced_state[near] == STATE_ACTIVE && traced_state[far] == STATE_ACTIVE)
        both_active = traced_cycle[near] > traced_cycle[far] ? traced_cycle[near] : traced_cycle[far];
    end
    trained = first_taken >= 0 && both_active >= 0 && both_active - first_taken <= RETRAIN_BOUND;
    if (trained) begin
      $display("RETRAIN_RESULT %s: both ACTIVE by cycle %0d, %0d cycles after the retrain in cycle %0d", what, both_active,
               both_active - first_taken, first_taken);
      return;
    end
    $display("RETRAIN_RESULT %s: not both ACTIVE within %0d cycles of the retrain in cycle %0d (module %0d %s, module %0d %s)",
             what, RETRAIN_BOUND, first_taken, near, state_name(traced_state[near]), far, state_name(traced_state[far]));
    log.fail(cycle, $sformatf("%s %s: modules %0d and %0d not both ACTIVE within %0d cycles of the retrain in cycle %0d",
                              trace_run, what, near, far, RETRAIN_BOUND, first_taken));
    trace_note(cycle, $sformatf("module %0d soft reset", near));
    traffic(mask, 0);
    write_soft_reset(4'(1 << near));
    wait_cycles(12);
    write_soft_reset(4'b0000);
    expect_link(mask, 8000, {trace_run, " ", what, ": link-reset after the failure"});
    end_loss(mask);
    wait_delivered(mask, 3000, {trace_run, " ", what, ": link-reset after the failure"});
    trace_flush();
    trace_case = "";
    traffic(mask, 1);
  endtask

  function automatic string retrain_case_name(int kind);
    case (kind)
      0: return "a";
      1: return "b";
      2: return "c";
      3: return "d (LANE_TEST end first)";
      default: return "d (TEST_WAIT end first)";
    endcase
  endfunction

  // One case on one pair: near is the end that retrains, far its partner.
  // Each case enters the lane test by a software retrain of near from
  // ACTIVE, so near leads far by one message (latency + 8 cycles).
  //  a  Near retrains 120 cycles into its lane test, which puts it behind
  //     far, and again 140 cycles into the new one. Far is then in TEST_WAIT
  //     and its TEST_DONE has reached near. Far takes near's second RETRAIN
  //     there and tests again, without a RETRAIN of its own.
  //  b  Near is in TEST_WAIT and retrains in the cycle that acts on far's
  //     TEST_DONE. The write is placed from far's TEST_DONE on phy<far>_sb_tx,
  //     which sets near's flag latency + PIN_TO_FLAG cycles later. Far has
  //     moved on to DESKEW and takes near's RETRAIN there.
  //  c  Near retrains 60 cycles into its lane test, with far in LANE_TEST,
  //     which ignores the RETRAIN and finishes its first lane test.
  //  d  As a, with both ends written back to back, near first and then far
  //     first. Near is in LANE_TEST with far's TEST_DONE, far in TEST_WAIT
  //     without near's. The two modules share the AHB port, so the retrains
  //     are taken one module access apart, 12 cycles with the 11 wait states
  //     (Fleabane-D2D interface, AHB-Lite slave). At the 16-cycle sideband
  //     that is less than one message, so the RETRAINs cross, each end takes
  //     its own before it hears the other's and ignores the other's in
  //     LANE_TEST. At the 4-cycle sideband it is exactly one message, so the
  //     second end's bit meets the first end's RETRAIN in the same cycle
  //     (Requests that meet). Far in TEST_WAIT takes the RETRAIN and sends
  //     none of its own, and near in LANE_TEST ignores it and takes its own.
  task automatic retrain_case(int pair, int kind);
    int latency;
    int near;
    int far;
    bit [3:0] mask;
    string what;
    int retrains_before [2];
    int retrains_after [2];
    int expected [2];
    longint leave [2];
    longint start_cycle;
    int delivered_before [2];
    longint address [2];
    longint entry;
    longint staging;
    longint taken;
    longint taken_far;
    longint first_taken;
    longint both_active;
    bit trained;
    longint far_done;
    longint start;
    longint received;
    longint lane_test_start [2];
    bit meet;

    latency = sideband_latency[2 * pair];
    near = pair == 0 ? 0 : 3;
    far = near ^ 1;
    mask = 4'(3 << 2 * pair);
    meet = 0;
    what = $sformatf("case %s, %0d-cycle sideband", retrain_case_name(kind), latency);
    wait_cycles(200);
    counter(near, RETRAINS, retrains_before[0]);
    counter(far, RETRAINS, retrains_before[1]);
    case_messages.delete();
    trace_lines.delete();
    start_cycle = cycle;
    trace_case = what;
    trace_pair = pair;
    traced_state[near] = -1;
    traced_state[far] = -1;
    trace_note(cycle, $sformatf("module %0d retrains, module %0d is its partner", near, far));

    // Lane test from ACTIVE. Far leaves ACTIVE as it takes near's RETRAIN.
    retrain_writes(near, -1, cycle + 2 * READ_SPAN, address);
    retrain_taken_cycle(near, address[0], entry);
    wait_cycles(40);
    leave[0] = entry;
    leave[1] = message_cycle(far, 1, SB_RETRAIN, entry, cycle) + PIN_TO_FLAG - 1;
    for (int i = 0; i < 2; i++)
      if (!data_on_lanes(i == 0 ? near : far, leave[i]))
        log.fail(cycle, $sformatf("retrain_in_lane_test %s: module %0d sent no DATA flit in the slot it left ACTIVE (cycle %0d), so its window may have been empty",
                                  what, i == 0 ? near : far, leave[i]));
    taken = -1;
    taken_far = -1;
    case (kind)
      0, 3, 4: begin
        retrain_writes(near, -1, entry + 120 - RETRAIN_BIT_CYCLES, address);
        retrain_taken_cycle(near, address[0], staging);
        if (kind == 0) begin
          retrain_writes(near, -1, staging + 140 - RETRAIN_BIT_CYCLES, address);
          retrain_taken_cycle(near, address[0], taken);
        end else if (kind == 3) begin
          retrain_writes(near, far, staging + 130 - RETRAIN_BIT_CYCLES, address);
          retrain_taken_cycle(near, address[0], taken);
          meet = address[1] + RETRAIN_BIT_CYCLES == taken + TAKEN_TO_PIN + latency + PIN_TO_FLAG - 1;
          if (meet) begin
            taken_far = address[1] + RETRAIN_BIT_CYCLES;
            trace_note(taken_far, $sformatf("module %0d takes module %0d's RETRAIN with its own retrain due", far, near));
          end else begin
            retrain_taken_cycle(far, address[1], taken_far);
          end
        end else begin
          retrain_writes(far, near, staging + 130 - RETRAIN_BIT_CYCLES, address);
          retrain_taken_cycle(far, address[0], taken_far);
          retrain_taken_cycle(near, address[1], taken);
          meet = address[1] + RETRAIN_BIT_CYCLES == taken_far + TAKEN_TO_PIN + latency + PIN_TO_FLAG - 1;
        end
        check_retrain_state(near, taken, staging, 0, 1);
        if (kind != 0) begin
          check_retrain_state(far, taken_far, entry, 1, 0);
          if (!meet && (taken_far - taken >= latency + 8 || taken - taken_far >= latency + 8))
            log.fail(cycle, $sformatf("retrain_in_lane_test %s: retrains taken in cycles %0d and %0d did not cross", what,
                                      taken, taken_far));
        end
      end
      1: begin
        start = cycle;
        while (message_cycle(near, 0, SB_TEST_DONE, entry, cycle) < 0 && cycle - start < 1000)
          trace_pair_until(cycle + READ_SPAN + 1);
        while (message_cycle(far, 0, SB_TEST_DONE, entry, cycle) < 0 && cycle - start < 1000)
          @(negedge clk);
        far_done = message_cycle(far, 0, SB_TEST_DONE, entry, cycle);
        retrain_writes(near, -1, far_done + latency + PIN_TO_FLAG - RETRAIN_BIT_CYCLES, address);
        retrain_taken_cycle(near, address[0], taken);
        check_retrain_state(near, taken, entry, 1, 1);
        if (taken >= 0 && taken != message_cycle(near, 1, SB_TEST_DONE, entry, taken) + PIN_TO_FLAG)
          log.fail(cycle, $sformatf("retrain_in_lane_test %s: module %0d took its retrain in cycle %0d, not in the cycle that acts on its partner's TEST_DONE",
                                    what, near, taken));
      end
      default: begin
        retrain_writes(near, -1, entry + 60 - RETRAIN_BIT_CYCLES, address);
        retrain_taken_cycle(near, address[0], taken);
        check_retrain_state(near, taken, entry, 0, 0);
        if (taken >= 0 && message_cycle(far, 1, SB_RETRAIN, entry, taken - PIN_TO_FLAG) < 0)
          log.fail(cycle, $sformatf("retrain_in_lane_test %s: module %0d was not yet in LANE_TEST at its partner's retrain",
                                    what, far));
      end
    endcase

    // Both ends ACTIVE within the bound
    first_taken = taken;
    if (taken_far >= 0 && (first_taken < 0 || taken_far < first_taken))
      first_taken = taken_far;
    wait_both_active(near, far, first_taken, mask, what, both_active, trained);
    if (!trained)
      return;
    delivered_before[0] = streams[near].delivered;
    delivered_before[1] = streams[far].delivered;

    // One training after the software retrains alone, with a lane test that
    // failed no lane at either end: an end that leaves the lane test early
    // fails its partner's lanes, and a deskew or lock time-out sends a
    // RETRAIN of its own.
    expected[0] = kind == 1 || kind == 2 ? 2 : 3;
    expected[1] = kind == 3 || kind == 4 ? 1 : 0;
    if (kind == 3 && meet)
      expected[1] = 0;
    for (int i = 0; i < 2; i++) begin
      int m;
      m = i == 0 ? near : far;
      check_bound($sformatf("retrain_in_lane_test %s: RETRAIN messages of module %0d", what, m),
                  message_count(m, 0, SB_RETRAIN, start_cycle, cycle), expected[i], expected[i]);
      check_bound($sformatf("retrain_in_lane_test %s: LOCKED messages of module %0d", what, m),
                  message_count(m, 0, SB_LOCKED, start_cycle, cycle), 1, 1);
      foreach (case_messages[j])
        if (case_messages[j].module_index == m && !case_messages[j].received
            && case_messages[j].data[63:56] == SB_TEST_DONE && case_messages[j].data[20:0] != {1'b0, channel_map(m ^ 1)})
          log.fail(cycle, $sformatf("retrain_in_lane_test %s: module %0d sent %s in cycle %0d on good lanes", what, m,
                                    message_name(case_messages[j].data), case_messages[j].cycle));
    end

    // Lane tests: each end's TEST_DONE of the training comes from a lane test
    // started by the last retrain it took. Far starts its last one on near's
    // case RETRAIN in a and b, on near's entry RETRAIN in c, and on its own
    // write in d.
    received = message_cycle(far, 1, SB_RETRAIN, kind == 2 ? entry : taken, cycle);
    lane_test_start[0] = taken + 1;
    lane_test_start[1] = kind >= 3 ? taken_far + 1 : received + PIN_TO_FLAG;
    if (kind < 3 && received < 0)
      log.fail(cycle, $sformatf("retrain_in_lane_test %s: module %0d received no RETRAIN", what, far));
    if ((kind == 0 || kind == 1) && received >= 0)
      check_retrain_state(far, received + PIN_TO_FLAG - 1, entry, 1, kind == 1);
    expected[0] = kind == 1 ? 2 : 1;
    expected[1] = kind == 2 ? 1 : 2;
    for (int i = 0; i < 2; i++) begin
      int m;
      longint done;
      m = i == 0 ? near : far;
      check_bound($sformatf("retrain_in_lane_test %s: TEST_DONE messages of module %0d", what, m),
                  message_count(m, 0, SB_TEST_DONE, start_cycle, cycle), expected[i], expected[i]);
      done = message_cycle(m, 0, SB_TEST_DONE, lane_test_start[i], cycle);
      if (done != lane_test_start[i] + LANE_TEST_TO_DONE)
        log.fail(cycle, $sformatf("retrain_in_lane_test %s: module %0d sent TEST_DONE in cycle %0d, expected %0d from a lane test started in cycle %0d",
                                  what, m, done, lane_test_start[i] + LANE_TEST_TO_DONE, lane_test_start[i]));
    end

    // Traffic both ways after the retrain, and every flit delivered
    wait_cycles(400);
    for (int i = 0; i < 2; i++)
      if (streams[i == 0 ? near : far].delivered - delivered_before[i] < 16)
        log.fail(cycle, $sformatf("retrain_in_lane_test %s: %s delivered %0d flits in 400 cycles after the retrain", what,
                                  streams[i == 0 ? near : far].name, streams[i == 0 ? near : far].delivered - delivered_before[i]));
    traffic(mask, 0);
    wait_delivered(mask, 3000, {"retrain_in_lane_test ", what});
    trace_flush();
    trace_case = "";

    // Own retrains and RETRAINs taken: near takes each of its writes, far
    // near's RETRAIN from ACTIVE, in a near's case RETRAIN in TEST_WAIT, in b
    // the same one in DESKEW, and in d its own write, or near's RETRAIN that
    // meets it
    expected[0] = kind == 1 || kind == 2 ? 2 : 3;
    expected[1] = kind == 2 ? 1 : 2;
    counter(near, RETRAINS, retrains_after[0]);
    counter(far, RETRAINS, retrains_after[1]);
    $display("INFO retrain_in_lane_test %s: RETRAINS of module %0d up by %0d, of module %0d by %0d", what, near,
             retrains_after[0] - retrains_before[0], far, retrains_after[1] - retrains_before[1]);
    for (int i = 0; i < 2; i++)
      check_bound($sformatf("retrain_in_lane_test %s: module %0d RETRAINS", what, i == 0 ? near : far),
                  retrains_after[i] - retrains_before[i], expected[i], expected[i]);
    traffic(mask, 1);
  endtask

  // The chip reset also starts the run from a known state after another run
  // of a list. The 16-cycle sideband is set while the pair is idle or in
  // reset, and 4 cycles are restored at the end with no message in flight.
  task automatic test_retrain_in_lane_test();
    sideband_latency[2] = 5'd16;
    sideband_latency[3] = 5'd16;
    chip_reset(16);
    traffic(4'hF, 1);
    checks_on = 1;
    expect_link(4'hF, 8000, "retrain_in_lane_test");
    wait_queues_empty(4000, "retrain_in_lane_test");
    for (int pair = 0; pair < 2; pair++)
      for (int kind = 0; kind < 5; kind++)
        retrain_case(pair, kind);
    end_traffic(4000, "retrain_in_lane_test");
    for (int s = 0; s < 4; s++)
      require_traffic(s, 100, "retrain_in_lane_test");
    wait_cycles(40);
    sideband_latency[2] = 5'd4;
    sideband_latency[3] = 5'd4;
  endtask

  // RETRAIN WINDOWS
  // Far decides its TEST_DONE in cycle d, TAKEN_TO_PIN cycles before it is on
  // phy<far>_sb_tx, and is in TEST_WAIT from d + 1. A partition registers a
  // message PIN_TO_FLAG - 1 cycles after it reaches its phy<m>_sb_rx, and acts
  // on it or takes it as received in that cycle. Far therefore takes near's
  // RETRAIN of cycle t in t + TAKEN_TO_PIN + latency + PIN_TO_FLAG - 1, which
  // is after d for t from d - latency - 7 on. Near registers far's TEST_DONE
  // in d + TAKEN_TO_PIN + latency + PIN_TO_FLAG - 1, and a retrain of its own
  // in that cycle discards it, so the TEST_DONE is on its way up to
  // d + latency + 7. The window before the send ends in d - 1, and the window
  // with the TEST_DONE on its way runs from d.
  //
  // In both windows near takes far's TEST_DONE as current after its restart
  // and reaches DESKEW inside the count window of the lane test that its
  // RETRAIN started at far. Far's lanes all fail (every group reads 8 with the
  // unrepairable flag), far restarts without a message and fails again while
  // near still sends its deskew pattern, near's deskew fails and its RETRAIN
  // reaches far in TEST_WAIT, and that third round trains.
  localparam int DESKEW_TIMEOUT = 256;
  localparam int WINDOW_BEFORE_LANE_TEST = 0;
  localparam int WINDOW_ON_WAY_LANE_TEST = 1;
  localparam int WINDOW_BEFORE_TEST_WAIT = 2;
  localparam int WINDOW_ON_WAY_TEST_WAIT = 3;

  function automatic string window_name(int window);
    case (window)
      WINDOW_BEFORE_LANE_TEST: return "before the send, near in LANE_TEST";
      WINDOW_ON_WAY_LANE_TEST: return "TEST_DONE on its way, near in LANE_TEST";
      WINDOW_BEFORE_TEST_WAIT: return "before the send, near in TEST_WAIT";
      default: return "TEST_DONE on its way, near in TEST_WAIT";
    endcase
  endfunction

  // First and last offset from d of a window at a sideband latency. Near in
  // TEST_WAIT sent its own TEST_DONE latency + 8 cycles before d, and its next
  // message slot comes 4 cycles later, so it takes no retrain before
  // d - latency - 4.
  function automatic void window_bounds(int window, int latency, output int first, output int last);
    if (window == WINDOW_BEFORE_LANE_TEST || window == WINDOW_BEFORE_TEST_WAIT) begin
      first = -(latency + TAKEN_TO_PIN + PIN_TO_FLAG - 2);
      last = -1;
      if (window == WINDOW_BEFORE_TEST_WAIT)
        first = -(latency + 4);
    end else begin
      first = 0;
      last = latency + TAKEN_TO_PIN + PIN_TO_FLAG - 2;
    end
  endfunction

  // Waits until module m has sent (or received) a message with the opcode in
  // cycle first or later, and returns its cycle, -1 after the timeout.
  task automatic wait_message(int m, bit received, logic [7:0] opcode, longint first, int timeout, output longint seen);
    longint start;
    start = cycle;
    seen = message_cycle(m, received, opcode, first, cycle);
    while (seen < 0 && cycle - start < timeout) begin
      @(negedge clk);
      seen = message_cycle(m, received, opcode, first, cycle);
    end
  endtask

  // Cycle of the index-th message (from 0) with the opcode that module m sent
  // in cycles first to last, and its payload, -1 if there is none
  function automatic longint nth_message(int m, logic [7:0] opcode, int index, longint first, longint last,
                                         output logic [63:0] data);
    int count;
    count = 0;
    data = '0;
    foreach (case_messages[i])
      if (case_messages[i].module_index == m && !case_messages[i].received
          && case_messages[i].data[63:56] == opcode && case_messages[i].cycle >= first
          && case_messages[i].cycle <= last) begin
        if (count == index) begin
          data = case_messages[i].data;
          return case_messages[i].cycle;
        end
        count++;
      end
    return -1;
  endfunction

  // One retrain of near at offset from far's TEST_DONE decision d. Near in
  // LANE_TEST trails far by one message, because far enters the lane test by
  // a software retrain from ACTIVE and near follows on its RETRAIN. Near in
  // TEST_WAIT leads by one message, with the roles swapped.
  task automatic window_case(int pair, int window, int offset);
    int latency;
    int near;
    int far;
    int entering;
    bit lane_test_end;
    bit [3:0] mask;
    string what;
    int first;
    int last;
    int retrains_before [2];
    int retrains_after [2];
    int delivered_before [2];
    int expected_retrain [2];
    int expected_done [2];
    longint start_cycle;
    longint address [2];
    longint entry;
    longint leave [2];
    longint near_start;
    longint far_start;
    longint decision;
    longint planned;
    longint taken;
    longint far_done;
    longint far_heard;
    longint near_heard;
    longint own_done;
    longint both_active;
    bit trained;
    longint deskew_retrain;
    longint final_start [2];
    longint done;
    logic [63:0] data;

    latency = sideband_latency[2 * pair];
    near = pair == 0 ? 0 : 3;
    far = near ^ 1;
    lane_test_end = window == WINDOW_BEFORE_LANE_TEST || window == WINDOW_ON_WAY_LANE_TEST;
    entering = lane_test_end ? far : near;
    mask = 4'(3 << 2 * pair);
    window_bounds(window, latency, first, last);
    what = $sformatf("%s, offset %0d (window %0d to %0d), %0d-cycle sideband", window_name(window), offset, first, last,
                     latency);
    wait_cycles(200);
    counter(near, RETRAINS, retrains_before[0]);
    counter(far, RETRAINS, retrains_before[1]);
    case_messages.delete();
    trace_lines.delete();
    start_cycle = cycle;
    trace_case = what;
    trace_pair = pair;
    traced_state[near] = -1;
    traced_state[far] = -1;
    trace_note(cycle, $sformatf("module %0d retrains, module %0d is its partner", near, far));

    // Lane test from ACTIVE, entered by one end's software retrain
    retrain_writes(entering, -1, cycle + 2 * READ_SPAN, address);
    retrain_taken_cycle(entering, address[0], entry);
    wait_cycles(40);
    leave[0] = entry;
    leave[1] = message_cycle(entering ^ 1, 1, SB_RETRAIN, entry, cycle) + PIN_TO_FLAG - 1;
    for (int i = 0; i < 2; i++)
      if (!data_on_lanes(i == 0 ? entering : entering ^ 1, leave[i]))
        log.fail(cycle, $sformatf("retrain_windows %s: module %0d sent no DATA flit in the slot it left ACTIVE (cycle %0d), so its window may have been empty",
                                  what, i == 0 ? entering : entering ^ 1, leave[i]));
    if (entry < 0 || leave[1] < PIN_TO_FLAG - 1) begin
      log.fail(cycle, $sformatf("retrain_windows %s: no lane test entered", what));
      trace_flush();
      trace_case = "";
      return;
    end
    near_start = lane_test_end ? leave[1] + 1 : entry + 1;
    far_start = lane_test_end ? entry + 1 : leave[1] + 1;

    // Retrain of near at the planned offset from far's TEST_DONE
    decision = far_start + LANE_TEST_TO_DONE - TAKEN_TO_PIN;
    planned = decision + offset;
    retrain_writes(near, -1, planned - RETRAIN_BIT_CYCLES, address);
    retrain_taken_cycle(near, address[0], taken);
    if (taken != planned)
      log.fail(cycle, $sformatf("retrain_windows %s: module %0d took its retrain in cycle %0d, planned for %0d", what,
                                near, taken, planned));

    // The window as the pins show it
    wait_message(far, 0, SB_TEST_DONE, far_start, 400, far_done);
    wait_message(far, 1, SB_RETRAIN, taken, 400, far_heard);
    wait_message(near, 1, SB_TEST_DONE, far_start, 400, near_heard);
    own_done = message_cycle(near, 0, SB_TEST_DONE, near_start, taken + TAKEN_TO_PIN);
    $display("INFO retrain_windows %s: module %0d TEST_DONE on phy%0d_sb_tx in cycle %0d, module %0d retrain taken in cycle %0d, offset %0d",
             what, far, far, far_done, near, taken, taken - (far_done - TAKEN_TO_PIN));
    if (far_done != decision + TAKEN_TO_PIN)
      log.fail(cycle, $sformatf("retrain_windows %s: module %0d sent TEST_DONE in cycle %0d, expected %0d from a lane test started in cycle %0d",
                                what, far, far_done, decision + TAKEN_TO_PIN, far_start));
    if (far_done >= 0 && (taken - (far_done - TAKEN_TO_PIN) < first || taken - (far_done - TAKEN_TO_PIN) > last))
      log.fail(cycle, $sformatf("retrain_windows %s: retrain in cycle %0d lies outside the window", what, taken));
    if (far_heard < 0 || far_heard + PIN_TO_FLAG - 1 <= far_done - TAKEN_TO_PIN)
      log.fail(cycle, $sformatf("retrain_windows %s: module %0d took the RETRAIN (at phy%0d_sb_rx in cycle %0d) before its TEST_DONE",
                                what, far, far, far_heard));
    if (near_heard < 0 || near_heard + PIN_TO_FLAG - 1 <= taken)
      log.fail(cycle, $sformatf("retrain_windows %s: module %0d had its partner's TEST_DONE (cycle %0d) at its retrain in cycle %0d",
                                what, near, near_heard, taken));
    if (lane_test_end && own_done >= 0)
      log.fail(cycle, $sformatf("retrain_windows %s: module %0d sent TEST_DONE in cycle %0d, so its retrain in %0d was not in LANE_TEST",
                                what, near, own_done, taken));
    if (!lane_test_end && (own_done < 0 || own_done > taken))
      log.fail(cycle, $sformatf("retrain_windows %s: module %0d was not in TEST_WAIT at its retrain in cycle %0d", what,
                                near, taken));

    // Both ends ACTIVE within the bound
    wait_both_active(near, far, taken, mask, what, both_active, trained);
    if (!trained)
      return;
    delivered_before[0] = streams[near].delivered;
    delivered_before[1] = streams[far].delivered;

    // Messages of the extra round. Near sends RETRAIN for its own retrain
    // and its deskew failure, and for the entry when it entered. Near's
    // TEST_DONEs come from the entry test when it led, the test after its
    // retrain and the last test. Far sends one good TEST_DONE before the
    // retrain, two unrepairable ones and the last.
    expected_retrain[0] = lane_test_end ? 2 : 3;
    expected_retrain[1] = lane_test_end ? 1 : 0;
    expected_done[0] = lane_test_end ? 2 : 3;
    expected_done[1] = 4;
    for (int i = 0; i < 2; i++) begin
      int m;
      m = i == 0 ? near : far;
      check_bound($sformatf("retrain_windows %s: RETRAIN messages of module %0d", what, m),
                  message_count(m, 0, SB_RETRAIN, start_cycle, cycle), expected_retrain[i], expected_retrain[i]);
      check_bound($sformatf("retrain_windows %s: LOCKED messages of module %0d", what, m),
                  message_count(m, 0, SB_LOCKED, start_cycle, cycle), 1, 1);
      check_bound($sformatf("retrain_windows %s: TEST_DONE messages of module %0d", what, m),
                  message_count(m, 0, SB_TEST_DONE, start_cycle, cycle), expected_done[i], expected_done[i]);
    end

    // Maps: far's second and third TEST_DONE fail every lane, every other
    // one carries the channel's map
    for (int i = 0; i < 2; i++) begin
      int m;
      m = i == 0 ? near : far;
      for (int k = 0; k < expected_done[i]; k++) begin
        logic [20:0] value;
        done = nth_message(m, SB_TEST_DONE, k, start_cycle, cycle, data);
        value = {1'b0, channel_map(m ^ 1)};
        if (i == 1 && (k == 1 || k == 2))
          value = {1'b1, MAP_NO_REPAIR};
        if (done >= 0 && data[20:0] != value)
          log.fail(cycle, $sformatf("retrain_windows %s: module %0d sent %s in cycle %0d, expected map %h with unrepairable flag %0d",
                                    what, m, message_name(data), done, value[19:0], value[20]));
      end
    end

    // Lane tests: near's after its retrain, far's on near's RETRAIN, and the
    // last round that near's deskew failure starts at both ends
    done = message_cycle(near, 0, SB_TEST_DONE, taken + TAKEN_TO_PIN + 1, cycle);
    if (done != taken + 1 + LANE_TEST_TO_DONE)
      log.fail(cycle, $sformatf("retrain_windows %s: module %0d sent TEST_DONE in cycle %0d, expected %0d from its retrain in cycle %0d",
                                what, near, done, taken + 1 + LANE_TEST_TO_DONE, taken));
    done = message_cycle(far, 0, SB_TEST_DONE, far_done + 1, cycle);
    if (far_heard >= 0 && done != far_heard + PIN_TO_FLAG + LANE_TEST_TO_DONE)
      log.fail(cycle, $sformatf("retrain_windows %s: module %0d sent TEST_DONE in cycle %0d, expected %0d from the RETRAIN at phy%0d_sb_rx in cycle %0d",
                                what, far, done, far_heard + PIN_TO_FLAG + LANE_TEST_TO_DONE, far, far_heard));
    // Near enters DESKEW 2 cycles after it decides that TEST_DONE, because
    // far's TEST_DONE is already held, and fails DESKEW_TIMEOUT cycles later.
    done = message_cycle(near, 0, SB_TEST_DONE, taken + TAKEN_TO_PIN + 1, cycle);
    deskew_retrain = message_cycle(near, 0, SB_RETRAIN, taken + TAKEN_TO_PIN + 1, cycle);
    if (done < 0 || deskew_retrain != done + 2 + DESKEW_TIMEOUT)
      log.fail(cycle, $sformatf("retrain_windows %s: module %0d sent RETRAIN in cycle %0d, expected a deskew failure in %0d",
                                what, near, deskew_retrain, done + 2 + DESKEW_TIMEOUT));
    final_start[0] = deskew_retrain - TAKEN_TO_PIN + 1;
    final_start[1] = message_cycle(far, 1, SB_RETRAIN, deskew_retrain, cycle) + PIN_TO_FLAG;
    for (int i = 0; i < 2; i++) begin
      int m;
      m = i == 0 ? near : far;
      done = nth_message(m, SB_TEST_DONE, expected_done[i] - 1, start_cycle, cycle, data);
      if (deskew_retrain < 0 || done != final_start[i] + LANE_TEST_TO_DONE)
        log.fail(cycle, $sformatf("retrain_windows %s: module %0d sent its last TEST_DONE in cycle %0d, expected %0d from the lane test after the deskew failure",
                                  what, m, done, final_start[i] + LANE_TEST_TO_DONE));
    end

    // Traffic both ways after the retrain, and every flit delivered
    wait_cycles(400);
    for (int i = 0; i < 2; i++)
      if (streams[i == 0 ? near : far].delivered - delivered_before[i] < 16)
        log.fail(cycle, $sformatf("retrain_windows %s: %s delivered %0d flits in 400 cycles after the retrain", what,
                                  streams[i == 0 ? near : far].name, streams[i == 0 ? near : far].delivered - delivered_before[i]));
    traffic(mask, 0);
    wait_delivered(mask, 3000, {"retrain_windows ", what});
    trace_flush();
    trace_case = "";
    check_maps(near, {"retrain_windows ", what});
    check_maps(far, {"retrain_windows ", what});

    // RETRAINS: near counts far's RETRAIN or its own entry, its retrain and
    // its deskew failure, far its own entry or near's RETRAIN from ACTIVE, and
    // near's two later RETRAINs
    counter(near, RETRAINS, retrains_after[0]);
    counter(far, RETRAINS, retrains_after[1]);
    $display("INFO retrain_windows %s: RETRAINS of module %0d up by %0d, of module %0d by %0d", what, near,
             retrains_after[0] - retrains_before[0], far, retrains_after[1] - retrains_before[1]);
    for (int i = 0; i < 2; i++)
      check_bound($sformatf("retrain_windows %s: module %0d RETRAINS", what, i == 0 ? near : far),
                  retrains_after[i] - retrains_before[i], 3, 3);
    traffic(mask, 1);
  endtask

  // First, middle and last cycle of each window on both pairs. The chip reset
  // and the 16-cycle sideband of pair 2/3 are set up as in
  // retrain_in_lane_test.
  task automatic test_retrain_windows();
    int first;
    int last;
    int offsets [3];
    trace_run = "retrain_windows";
    sideband_latency[2] = 5'd16;
    sideband_latency[3] = 5'd16;
    chip_reset(16);
    traffic(4'hF, 1);
    checks_on = 1;
    expect_link(4'hF, 8000, "retrain_windows");
    wait_queues_empty(4000, "retrain_windows");
    for (int pair = 0; pair < 2; pair++)
      for (int window = 0; window < 4; window++) begin
        window_bounds(window, int'(sideband_latency[2 * pair]), first, last);
        offsets[0] = first;
        offsets[1] = (first + last) / 2;
        offsets[2] = last;
        foreach (offsets[i])
          window_case(pair, window, offsets[i]);
      end
    end_traffic(4000, "retrain_windows");
    for (int s = 0; s < 4; s++)
      require_traffic(s, 100, "retrain_windows");
    wait_cycles(40);
    sideband_latency[2] = 5'd4;
    sideband_latency[3] = 5'd4;
    trace_run = "retrain_in_lane_test";
  endtask

  // RUN SELECTION
  // +test= takes a list such as link_reset,retrain_in_lane_test, run in
  // order in one simulation. Each run's traffic minimum counts from its
  // own start.
  task automatic run_test(string name);
    for (int s = 0; s < 4; s++)
      delivered_base[s] = streams[s].delivered;
    $display("INFO cycle %0d: run %s", cycle, name);
    case (name)
      "workload": test_workload();
      "nak_phase": test_nak_phase();
      "wake_drain": test_wake_drain();
      "rx_stall": test_rx_stall();
      "nak_after_stall": test_nak_after_stall();
      "soft_reset": test_soft_reset();
      "short_reset_flits": test_short_reset_flits();
      "chip_reset": test_chip_reset();
      "chip_reset_ports": test_chip_reset_ports();
      "ahb": test_ahb();
      "lane_errors": test_lane_errors();
      "repair": test_repair();
      "skew": test_skew();
      "sleep_wake": test_sleep_wake();
      "sleep_after_refusal": test_sleep_after_refusal();
      "link_reset": test_link_reset();
      "retrain_in_lane_test": test_retrain_in_lane_test();
      "retrain_windows": test_retrain_windows();
      default: log.fail(cycle, $sformatf("unknown test '%s'", name));
    endcase
  endtask

  initial begin
    int first;
    core_rst_n = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("INFO test=%s period %0.3f ns", test_name, period_ns);
    wait_cycles(4);
    first = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        run_test(test_name.substr(first, i - 1));
        first = i + 1;
      end
    finish_run();
  end

endmodule
