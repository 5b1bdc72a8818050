// Fabric RX feedthrough gate that blocks the stream at a flit boundary during a partition reset.
module fabric_egress (
    input  logic clk,
    input  logic chip_reset,
    input  logic block_request,    // soft reset bit set or partition in reset
    input  logic flit_out_valid,
    input  logic fab_rx_ready,
    output logic fab_rx_valid,
    output logic flit_out_ready,
    output logic rx_blocked
);

    logic [2:0] rx_beat;
    logic [2:0] rx_beat_next;

    // FEEDTHROUGH
    // rx_blocked is loaded by the registered chip reset and shows a cycle after it, so the reset itself
    // blocks the first cycle.
    assign fab_rx_valid = flit_out_valid & ~rx_blocked & ~chip_reset;
    assign flit_out_ready = fab_rx_ready & ~rx_blocked & ~chip_reset;

    // BEAT COUNTER
    assign rx_beat_next = rx_beat + {2'd0, fab_rx_valid & fab_rx_ready};

    always_ff @(posedge clk) begin
        if (chip_reset) begin
            rx_beat <= 3'd0;
            rx_blocked <= 1'b1;
        end else begin
            rx_beat <= rx_beat_next;
            rx_blocked <= block_request & (rx_beat_next == 3'd0);
        end
    end

endmodule
