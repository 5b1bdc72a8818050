// Die-to-die adapter partition for one UCIe module.
module d2d_module #(
  parameter int DESKEW_DEPTH = 2
) (
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // PHY lanes
  output logic [271:0] tx_lane,
  input  logic [271:0] rx_lane,
  output logic         park,

  // Fabric
  input  logic [255:0] flit_in_data,
  input  logic         flit_in_valid,
  output logic         flit_in_offer,
  output logic [255:0] flit_out_data,
  output logic         flit_out_valid,
  input  logic         flit_out_ready,

  // Sideband messages
  output logic [63:0]  sb_tx_data,
  output logic         sb_tx_valid,
  input  logic [63:0]  sb_rx_data,
  input  logic         sb_rx_valid,

  // Power manager
  input  logic         pm_sleep,
  input  logic         pm_wake,
  input  logic         pm_awake,
  output logic         link_up,
  output logic         link_idle,
  output logic         link_parked,

  // Register bus
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_ack
);

  // Chains are stitched in layout
  assign scan_out = 8'd0;

  // RESET
  logic reset_n;

  always_ff @(posedge clk_core) begin
    reset_n <= core_rst_n;
  end

  // INTERCONNECT
  logic         active;
  logic         flit_mode;
  logic         offer_enable;
  logic         process_enable;
  logic         error_suppress;
  logic         window_clear;
  logic         sequence_reset;
  logic [2:0]   lane_mode;
  logic [15:0]  replay_timeout;
  logic [7:0]   crc_threshold;
  logic         retrain_request;
  logic         retrain_taken;

  logic         write_start;
  logic         read_start;
  logic [4:0]   buffer_index;
  logic [255:0] replay_data;

  logic         ack_event;
  logic [7:0]   ack_sequence;
  logic         nak_event;
  logic [7:0]   rx_ack_value;
  logic         rx_ack_valid;
  logic         rx_nak_request;
  logic         header_sent;

  logic [255:0] lane_beat;
  logic         lane_slot_start;
  logic         lane_slot_even;
  logic [19:0]  tx_map;
  logic [19:0]  rx_map;
  logic         rx_unrepairable;
  logic [67:0]  lane_used;
  logic [679:0] lane_errors;

  logic         link_offering;
  logic         replaying;
  logic         tx_idle;
  logic [5:0]   window_count;
  logic         window_dropped;
  logic         rx_idle;
  logic         partial_flit;
  logic         partial_lost;

  logic         test_clear;
  logic         test_count;
  logic         test_finish;
  logic         search_start;
  logic         search;
  logic         sync_enable;
  logic         deskew_aligned;
  logic         deskew_failed;

  logic [271:0] lane_data;
  logic [271:0] deskewed_data;
  logic         frame_marker;
  logic [255:0] beat_data;
  logic [15:0]  beat_term;
  logic         frame_sync;

  logic         event_flit_sent;
  logic         event_replay;
  logic         event_nak_sent;
  logic         event_nop_good;
  logic         event_flit_good;
  logic         event_flit_bad;
  logic         event_crc_error;
  logic         event_flit_received;
  logic         event_duplicate;
  logic         event_retrain;

  logic [3:0]   link_state;
  logic         status_unrepairable;
  logic         status_deskew_failed;

  // TRANSMIT
  tx_flit u_tx_flit (
    .clk             (clk_core),
    .reset_n         (reset_n),
    .active          (active),
    .flit_mode       (flit_mode),
    .offer_enable    (offer_enable),
    .window_clear    (window_clear),
    .replay_timeout  (replay_timeout),
    .flit_in_data    (flit_in_data),
    .flit_in_valid   (flit_in_valid),
    .flit_in_offer   (flit_in_offer),
    .write_start     (write_start),
    .read_start      (read_start),
    .buffer_index    (buffer_index),
    .replay_data     (replay_data),
    .ack_event       (ack_event),
    .ack_sequence    (ack_sequence),
    .nak_event       (nak_event),
    .rx_ack_value    (rx_ack_value),
    .rx_ack_valid    (rx_ack_valid),
    .rx_nak_request  (rx_nak_request),
    .header_sent     (header_sent),
    .lane_beat       (lane_beat),
    .lane_slot_start (lane_slot_start),
    .lane_slot_even  (lane_slot_even),
    .link_offering   (link_offering),
    .replaying       (replaying),
    .tx_idle         (tx_idle),
    .window_count    (window_count),
    .window_dropped  (window_dropped),
    .event_flit_sent (event_flit_sent),
    .event_replay    (event_replay),
    .event_nak_sent  (event_nak_sent)
  );

  retry_buffer u_retry_buffer (
    .clk          (clk_core),
    .reset_n      (reset_n),
    .write_start  (write_start),
    .read_start   (read_start),
    .buffer_index (buffer_index),
    .write_data   (flit_in_data),
    .read_data    (replay_data)
  );

  tx_lanes u_tx_lanes (
    .clk             (clk_core),
    .reset_n         (reset_n),
    .lane_beat       (lane_beat),
    .lane_slot_start (lane_slot_start),
    .lane_slot_even  (lane_slot_even),
    .lane_mode       (lane_mode),
    .tx_map          (tx_map),
    .tx_lane         (tx_lane),
    .park            (park)
  );

  // RECEIVE
  rx_lanes u_rx_lanes (
    .clk          (clk_core),
    .reset_n      (reset_n),
    .rx_lane      (rx_lane),
    .test_clear   (test_clear),
    .test_count   (test_count),
    .test_finish  (test_finish),
    .lane_data    (lane_data),
    .rx_map       (rx_map),
    .unrepairable (rx_unrepairable),
    .lane_errors  (lane_errors)
  );

  rx_deskew #(
    .DESKEW_DEPTH (DESKEW_DEPTH)
  ) u_rx_deskew (
    .clk           (clk_core),
    .reset_n       (reset_n),
    .lane_data     (lane_data),
    .lane_used     (lane_used),
    .search_start  (search_start),
    .search        (search),
    .deskewed_data (deskewed_data),
    .frame_marker  (frame_marker),
    .aligned       (deskew_aligned),
    .deskew_failed (deskew_failed)
  );

  rx_remap u_rx_remap (
    .clk           (clk_core),
    .reset_n       (reset_n),
    .deskewed_data (deskewed_data),
    .frame_marker  (frame_marker),
    .rx_map        (rx_map),
    .beat_data     (beat_data),
    .beat_term     (beat_term),
    .frame_sync    (frame_sync)
  );

  rx_flit u_rx_flit (
    .clk                 (clk_core),
    .reset_n             (reset_n),
    .beat_data           (beat_data),
    .beat_term           (beat_term),
    .frame_sync          (frame_sync),
    .sync_enable         (sync_enable),
    .process_enable      (process_enable),
    .error_suppress      (error_suppress),
    .sequence_reset      (sequence_reset),
    .flit_out_data       (flit_out_data),
    .flit_out_valid      (flit_out_valid),
    .flit_out_ready      (flit_out_ready),
    .ack_event           (ack_event),
    .ack_sequence        (ack_sequence),
    .nak_event           (nak_event),
    .ack_value           (rx_ack_value),
    .ack_valid           (rx_ack_valid),
    .nak_request         (rx_nak_request),
    .header_sent         (header_sent),
    .rx_idle             (rx_idle),
    .partial_flit        (partial_flit),
    .event_nop_good      (event_nop_good),
    .event_flit_good     (event_flit_good),
    .event_flit_bad      (event_flit_bad),
    .event_crc_error     (event_crc_error),
    .event_flit_received (event_flit_received),
    .event_duplicate     (event_duplicate)
  );

  // LINK CONTROL
  link_fsm u_link_fsm (
    .clk                  (clk_core),
    .reset_n              (reset_n),
    .sb_rx_data           (sb_rx_data),
    .sb_rx_valid          (sb_rx_valid),
    .sb_tx_data           (sb_tx_data),
    .sb_tx_valid          (sb_tx_valid),
    .pm_sleep             (pm_sleep),
    .pm_wake              (pm_wake),
    .pm_awake             (pm_awake),
    .retrain_request      (retrain_request),
    .crc_threshold        (crc_threshold),
    .retrain_taken        (retrain_taken),
    .test_clear           (test_clear),
    .test_count           (test_count),
    .test_finish          (test_finish),
    .rx_map               (rx_map),
    .rx_unrepairable      (rx_unrepairable),
    .tx_map               (tx_map),
    .lane_used            (lane_used),
    .search_start         (search_start),
    .search               (search),
    .deskew_aligned       (deskew_aligned),
    .deskew_failed        (deskew_failed),
    .frame_sync           (frame_sync),
    .sync_enable          (sync_enable),
    .event_nop_good       (event_nop_good),
    .event_flit_good      (event_flit_good),
    .event_flit_bad       (event_flit_bad),
    .event_crc_error      (event_crc_error),
    .tx_idle              (tx_idle),
    .rx_idle              (rx_idle),
    .link_offering        (link_offering),
    .partial_flit         (partial_flit),
    .lanes_parked         (park),
    .active               (active),
    .flit_mode            (flit_mode),
    .offer_enable         (offer_enable),
    .process_enable       (process_enable),
    .error_suppress       (error_suppress),
    .window_clear         (window_clear),
    .sequence_reset       (sequence_reset),
    .lane_mode            (lane_mode),
    .link_state           (link_state),
    .link_up              (link_up),
    .link_idle            (link_idle),
    .link_parked          (link_parked),
    .status_unrepairable  (status_unrepairable),
    .status_deskew_failed (status_deskew_failed),
    .partial_lost         (partial_lost),
    .event_retrain        (event_retrain)
  );

  module_regs u_module_regs (
    .clk                  (clk_core),
    .reset_n              (reset_n),
    .reg_req              (reg_req),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_rdata            (reg_rdata),
    .reg_ack              (reg_ack),
    .retrain_request      (retrain_request),
    .retrain_taken        (retrain_taken),
    .crc_threshold        (crc_threshold),
    .replay_timeout       (replay_timeout),
    .link_state           (link_state),
    .link_up              (link_up),
    .status_unrepairable  (status_unrepairable),
    .status_deskew_failed (status_deskew_failed),
    .replaying            (replaying),
    .rx_map               (rx_map),
    .tx_map               (tx_map),
    .lane_errors          (lane_errors),
    .window_dropped       (window_dropped),
    .window_count         (window_count),
    .partial_lost         (partial_lost),
    .counter_event        ({event_duplicate, event_retrain, event_flit_received, event_flit_sent,
                            event_replay, nak_event, event_nak_sent, event_crc_error})
  );

endmodule
