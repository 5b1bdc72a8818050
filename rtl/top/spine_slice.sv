// Spine logic of one module: fabric ingress and egress, holding queue, sideband, power manager and register bus.
module spine_slice (
    input  logic         clk_core,
    input  logic         pin_reset_n,      // core_rst_n pin, for the checks only
    input  logic         test_enable,
    input  logic         chip_reset,
    input  logic         chip_reset_settled,
    input  logic         module_reset,
    input  logic         partition_reset,
    // FABRIC
    input  logic [255:0] fab_tx_data,
    input  logic         fab_tx_valid,
    output logic         fab_tx_ready,
    output logic         fab_rx_valid,
    input  logic         fab_rx_ready,
    // PHY SIDEBAND
    output logic [63:0]  phy_sb_tx_data,
    output logic         phy_sb_tx_valid,
    input  logic [63:0]  phy_sb_rx_data,
    input  logic         phy_sb_rx_valid,
    // PARTITION
    output logic         module_clock,
    output logic [255:0] flit_in_data,
    output logic         flit_in_valid,
    input  logic         flit_in_offer,
    input  logic         flit_out_valid,
    output logic         flit_out_ready,
    input  logic [63:0]  sb_tx_data,
    input  logic         sb_tx_valid,
    output logic [63:0]  sb_rx_data,
    output logic         sb_rx_valid,
    output logic         pm_sleep,
    output logic         pm_wake,
    output logic         pm_awake,
    input  logic         link_up,
    input  logic         link_idle,
    input  logic         link_parked,
    output logic         reg_req,
    output logic         reg_write,
    output logic [7:0]   reg_addr,
    output logic [31:0]  reg_wdata,
    input  logic [31:0]  reg_rdata,
    input  logic         reg_ack,
    // REGISTERS
    input  logic         soft_reset,
    input  logic         auto_sleep,
    input  logic [15:0]  idle_threshold,
    input  logic         software_wake,
    input  logic         access_start,
    input  logic         access_write,
    input  logic [7:0]   access_index,
    input  logic [31:0]  access_wdata,
    output logic         access_done,
    output logic [31:0]  access_rdata,
    output logic [1:0]   power_state,
    output logic         gate_open,
    output logic         link_up_status,
    output logic         link_parked_status,
    output logic [5:0]   queue_count,
    output logic         sb_dropped,
    output logic         soft_apply
);

    logic         soft_reset_local;
    logic         boundary_ready;
    logic         auto_sleep_local;
    logic [15:0]  idle_threshold_local;
    logic         software_wake_local;
    logic         accept;
    logic         ingress_busy;
    logic [2:0]   ingress_beat;
    logic         ingress_to_queue;
    logic [255:0] t0_data;
    logic         t0_valid;
    logic         ready_bypass;
    logic         offer_pending;
    logic         slot_pending;
    logic [255:0] queue_read_data;
    logic         queue_read_valid;
    logic         awake;
    logic         awake_next;
    logic         ingress_quiet;
    logic         rx_blocked;
    logic         clock_request;
    logic         send_valid;
    logic [2:0]   send_code;
    logic         sleep_request;
    logic         sleep_ack;
    logic         sleep_nak;
    logic         wake_request;
    logic         partition_message;
    logic         link_reset_request;
    logic         message_pending;
    logic         bus_req;
    logic         bus_write;
    logic [7:0]   bus_addr;
    logic [31:0]  bus_wdata;
    logic         bus_ack;
    logic [31:0]  bus_rdata;
    logic         partition_held;
    logic         partition_offer;
    logic         partition_link_up;
    logic         partition_link_idle;
    logic         partition_link_parked;
    logic         partition_sb_valid;

    // CONTROL REGISTER COPIES
    // The top register file sits far from most slices, so each slice works from its own copy, one cycle behind.
    always_ff @(posedge clk_core) begin
        if (chip_reset) begin
            soft_reset_local <= 1'b0;
            auto_sleep_local <= 1'b0;
            idle_threshold_local <= 16'h0100;
            software_wake_local <= 1'b0;
        end else begin
            soft_reset_local <= soft_reset;
            auto_sleep_local <= auto_sleep;
            idle_threshold_local <= idle_threshold;
            software_wake_local <= software_wake;
        end
    end

    // PARTITION OUTPUTS
    // The partition registers its reset once more, so its outputs show the state from before a module reset until
    // two cycles into the partition reset. They are taken as their reset values from the module reset until the
    // partition leaves reset, because a soft reset can last a single cycle and stale offers or link status would
    // then be acted on.
    assign partition_held = module_reset | partition_reset;
    assign partition_offer = flit_in_offer & ~partition_held;
    assign partition_link_up = link_up & ~partition_held;
    assign partition_link_idle = link_idle & ~partition_held;
    assign partition_link_parked = link_parked & ~partition_held;
    assign partition_sb_valid = sb_tx_valid & ~partition_held;

    // TX PATH
    fabric_ingress u_ingress (
        .pin_reset_n        (pin_reset_n),
        .clk                (clk_core),
        .chip_reset         (chip_reset),
        .chip_reset_settled (chip_reset_settled),
        .fab_tx_data        (fab_tx_data),
        .fab_tx_valid       (fab_tx_valid),
        .fab_tx_ready       (fab_tx_ready),
        .ready_bypass       (ready_bypass),
        .queue_read_data    (queue_read_data),
        .queue_read_valid   (queue_read_valid),
        .accept             (accept),
        .ingress_busy       (ingress_busy),
        .ingress_beat       (ingress_beat),
        .ingress_to_queue   (ingress_to_queue),
        .t0_data            (t0_data),
        .t0_valid           (t0_valid),
        .flit_in_data       (flit_in_data),
        .flit_in_valid      (flit_in_valid)
    );

    hold_queue u_hold_queue (
        .pin_reset_n        (pin_reset_n),
        .clk              (clk_core),
        .chip_reset       (chip_reset),
        .module_reset     (module_reset),
        .soft_reset       (soft_reset_local),
        .flit_in_offer    (partition_offer),
        .awake            (awake),
        .link_up          (link_up_status),
        .awake_next       (awake_next),
        .link_up_next     (partition_link_up),
        .accept           (accept),
        .ingress_busy     (ingress_busy),
        .ingress_beat     (ingress_beat),
        .ingress_to_queue (ingress_to_queue),
        .write_data       (t0_data),
        .fab_tx_ready     (fab_tx_ready),
        .ready_bypass     (ready_bypass),
        .offer_pending    (offer_pending),
        .read_data        (queue_read_data),
        .read_valid       (queue_read_valid),
        .queue_count      (queue_count)
    );

    assign ingress_quiet = ~ingress_busy & ~t0_valid & ~flit_in_valid;
    assign slot_pending = offer_pending | ready_bypass;
    assign boundary_ready = rx_blocked & ~fab_tx_ready & ~ingress_busy & ~t0_valid;

    // A soft reset is applied once both fabric ports stand at a flit boundary and stays until its bit clears.
    assign soft_apply = ~chip_reset & soft_reset_local & (module_reset | boundary_ready);

    // RX FEEDTHROUGH
    fabric_egress u_egress (
        .clk            (clk_core),
        .chip_reset     (chip_reset),
        .block_request  (soft_reset_local | module_reset | partition_reset),
        .flit_out_valid (flit_out_valid),
        .fab_rx_ready   (fab_rx_ready),
        .fab_rx_valid   (fab_rx_valid),
        .flit_out_ready (flit_out_ready),
        .rx_blocked     (rx_blocked)
    );

    // SIDEBAND
    sb_engine u_sb_engine (
        .pin_reset_n        (pin_reset_n),
        .clk                (clk_core),
        .module_reset       (module_reset),
        .phy_sb_rx_data     (phy_sb_rx_data),
        .phy_sb_rx_valid    (phy_sb_rx_valid),
        .phy_sb_tx_data     (phy_sb_tx_data),
        .phy_sb_tx_valid    (phy_sb_tx_valid),
        .sb_tx_data         (sb_tx_data),
        .sb_tx_valid        (partition_sb_valid),
        .sb_rx_data         (sb_rx_data),
        .sb_rx_valid        (sb_rx_valid),
        .clock_running      (gate_open),
        .send_valid         (send_valid),
        .send_code          (send_code),
        .sleep_request      (sleep_request),
        .sleep_ack          (sleep_ack),
        .sleep_nak          (sleep_nak),
        .wake_request       (wake_request),
        .partition_message  (partition_message),
        .link_reset_request (link_reset_request),
        .message_pending    (message_pending),
        .dropped            (sb_dropped)
    );

    // POWER MANAGER
    link_power_mgr u_power_mgr (
        .clk                (clk_core),
        .test_enable        (test_enable),
        .module_reset       (module_reset),
        .partition_reset    (partition_reset),
        .auto_sleep         (auto_sleep_local),
        .idle_threshold     (idle_threshold_local),
        .software_wake      (software_wake_local),
        .link_up            (partition_link_up),
        .link_idle          (partition_link_idle),
        .link_parked        (partition_link_parked),
        .queue_empty        (queue_count == 6'd0),
        .ingress_quiet      (ingress_quiet),
        .offer_pending      (slot_pending),
        .fabric_ready       (fab_tx_ready),
        .sleep_request      (sleep_request),
        .sleep_ack          (sleep_ack),
        .sleep_nak          (sleep_nak),
        .wake_request       (wake_request),
        .partition_message  (partition_message),
        .link_reset_request (link_reset_request),
        .message_pending    (message_pending),
        .clock_request      (clock_request),
        .module_clock       (module_clock),
        .gate_enable        (gate_open),
        .pm_sleep           (pm_sleep),
        .pm_wake            (pm_wake),
        .pm_awake           (pm_awake),
        .send_valid         (send_valid),
        .send_code          (send_code),
        .power_state        (power_state),
        .awake              (awake),
        .awake_next         (awake_next),
        .link_up_status     (link_up_status),
        .link_parked_status (link_parked_status)
    );

    // REGISTER BUS
    reg_bus u_reg_bus (
        .pin_reset_n        (pin_reset_n),
        .clk           (clk_core),
        .chip_reset    (chip_reset),
        .start         (access_start),
        .write         (access_write),
        .index         (access_index),
        .wdata         (access_wdata),
        .clock_request (clock_request),
        .done          (access_done),
        .rdata         (access_rdata),
        .reg_req       (bus_req),
        .reg_write     (bus_write),
        .reg_addr      (bus_addr),
        .reg_wdata     (bus_wdata),
        .reg_ack       (bus_ack),
        .reg_rdata     (bus_rdata)
    );

    // The bus crosses up to 700 um of spine from the AHB slave, so it is registered once more next to the
    // partition to keep the top's share of the cycle within the partition's port budget. This costs one cycle
    // each way.
    reg_stage u_reg_stage (
        .clk        (clk_core),
        .chip_reset (chip_reset),
        .bus_req    (bus_req),
        .bus_write  (bus_write),
        .bus_addr   (bus_addr),
        .bus_wdata  (bus_wdata),
        .bus_ack    (bus_ack),
        .bus_rdata  (bus_rdata),
        .reg_req    (reg_req),
        .reg_write  (reg_write),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata)
    );

endmodule
