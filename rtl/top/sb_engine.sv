// Sideband engine of one module: routes partner messages and merges outgoing ones onto the PHY sideband.
module sb_engine (
    input  logic        clk,
    input  logic        pin_reset_n,       // core_rst_n pin, for the checks only
    input  logic        module_reset,
    input  logic [63:0] phy_sb_rx_data,
    input  logic        phy_sb_rx_valid,
    output logic [63:0] phy_sb_tx_data,
    output logic        phy_sb_tx_valid,
    input  logic [63:0] sb_tx_data,          // from the partition
    input  logic        sb_tx_valid,
    output logic [63:0] sb_rx_data,          // to the partition
    output logic        sb_rx_valid,
    input  logic        clock_running,       // root gate passes the next edge
    input  logic        send_valid,          // power manager message
    input  logic [2:0]  send_code,
    output logic        sleep_request,
    output logic        sleep_ack,
    output logic        sleep_nak,
    output logic        wake_request,
    output logic        partition_message,   // partner message for the partition arrived
    output logic        link_reset_request,  // that message is a LINK_RESET request
    output logic        message_pending,
    output logic        dropped
);

    localparam logic [3:0] GROUP_PARTITION = 4'h1;
    localparam logic [3:0] GROUP_POWER = 4'h2;
    localparam logic [3:0] SLEEP_REQ = 4'h0;
    localparam logic [3:0] SLEEP_ACK = 4'h1;
    localparam logic [3:0] SLEEP_NAK = 4'h2;
    localparam logic [3:0] WAKE_REQ = 4'h3;
    localparam logic [3:0] LINK_RESET = 4'h0;

    logic [63:0] rx_data;
    logic        rx_valid;
    logic [7:0]  rx_opcode;
    logic        to_partition;
    logic        to_manager;
    logic        inbound_push;
    logic        inbound_pop;
    logic [59:0] inbound_head;
    logic        inbound_empty;
    logic        inbound_full;
    logic [63:0] partition_data;
    logic        partition_valid;
    logic        outbound_pop;
    logic [63:0] outbound_head;
    logic        outbound_empty;
    logic        outbound_full;

    // PHY RECEIVE REGISTER
    always_ff @(posedge clk) begin
        rx_data <= phy_sb_rx_data;
    end

    always_ff @(posedge clk) begin
        if (module_reset) begin
            rx_valid <= 1'b0;
        end else begin
            rx_valid <= phy_sb_rx_valid;
        end
    end

    // ROUTING
    assign rx_opcode = rx_data[63:56];
    assign to_partition = rx_valid & (rx_opcode[7:4] == GROUP_PARTITION);
    assign to_manager = rx_valid & (rx_opcode[7:4] == GROUP_POWER);
    assign inbound_push = to_partition & ~inbound_full;

    always_ff @(posedge clk) begin
        if (module_reset) begin
            sleep_request <= 1'b0;
            sleep_ack <= 1'b0;
            sleep_nak <= 1'b0;
            wake_request <= 1'b0;
            partition_message <= 1'b0;
            link_reset_request <= 1'b0;
            dropped <= 1'b0;
        end else begin
            sleep_request <= to_manager & (rx_opcode[3:0] == SLEEP_REQ);
            sleep_ack <= to_manager & (rx_opcode[3:0] == SLEEP_ACK);
            sleep_nak <= to_manager & (rx_opcode[3:0] == SLEEP_NAK);
            wake_request <= to_manager & (rx_opcode[3:0] == WAKE_REQ);
            partition_message <= inbound_push;
            link_reset_request <= inbound_push & (rx_opcode[3:0] == LINK_RESET) & ~rx_data[8];
            dropped <= rx_valid & ~to_manager & ~inbound_push;
        end
    end

    // DELIVERY TO THE PARTITION
    // The opcode group is implied, so only its low nibble and the payload are queued.
    message_fifo #(
        .WIDTH (60)
    ) u_inbound (
        .pin_reset_n (pin_reset_n),
        .clk       (clk),
        .reset     (module_reset),
        .push      (inbound_push),
        .push_data ({rx_opcode[3:0], rx_data[55:0]}),
        .pop       (inbound_pop),
        .head      (inbound_head),
        .empty     (inbound_empty),
        .full      (inbound_full)
    );

    assign inbound_pop = ~inbound_empty & clock_running;
    assign message_pending = ~inbound_empty;

    always_ff @(posedge clk) begin
        sb_rx_data <= {GROUP_PARTITION, inbound_head};
    end

    always_ff @(posedge clk) begin
        if (module_reset) begin
            sb_rx_valid <= 1'b0;
        end else begin
            sb_rx_valid <= inbound_pop;
        end
    end

    // PARTITION MESSAGES OUT
    always_ff @(posedge clk) begin
        partition_data <= sb_tx_data;
    end

    always_ff @(posedge clk) begin
        if (module_reset) begin
            partition_valid <= 1'b0;
        end else begin
            partition_valid <= sb_tx_valid;
        end
    end

    message_fifo #(
        .WIDTH (64)
    ) u_outbound (
        .pin_reset_n (pin_reset_n),
        .clk       (clk),
        .reset     (module_reset),
        .push      (partition_valid),
        .push_data (partition_data),
        .pop       (outbound_pop),
        .head      (outbound_head),
        .empty     (outbound_empty),
        .full      (outbound_full)
    );

    // PHY SEND REGISTER
    // Power manager messages go first; the partition sends at most one message every 4 cycles, so its queue never fills.
    assign outbound_pop = ~send_valid & ~outbound_empty;

    always_ff @(posedge clk) begin
        phy_sb_tx_data <= send_valid ? {GROUP_POWER, 1'b0, send_code, 56'd0} : outbound_head;
    end

    always_ff @(posedge clk) begin
        if (module_reset) begin
            phy_sb_tx_valid <= 1'b0;
        end else begin
            phy_sb_tx_valid <= send_valid | ~outbound_empty;
        end
    end

    // The module reset is known only from the second clock edge after power-up, so an unknown reset disables the checks.
    assert property (@(posedge clk) disable iff (pin_reset_n !== 1'b1 || module_reset !== 1'b0) !(partition_valid && outbound_full));

endmodule
