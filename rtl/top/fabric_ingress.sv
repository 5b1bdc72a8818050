// Fabric TX ingress registers T0 and T1 with the ingress beat counter.
module fabric_ingress (
    input  logic         clk,
    input  logic         pin_reset_n,      // core_rst_n pin, for the checks only
    input  logic         chip_reset,
    input  logic         chip_reset_settled,
    input  logic [255:0] fab_tx_data,
    input  logic         fab_tx_valid,
    input  logic         fab_tx_ready,
    input  logic         ready_bypass,     // the ready pulse belongs to an offered slot
    input  logic [255:0] queue_read_data,
    input  logic         queue_read_valid,
    output logic         accept,
    output logic         ingress_busy,     // beats 1 to 7 of a started flit are due at the port
    output logic [2:0]   ingress_beat,     // beat at the port
    output logic         ingress_to_queue,
    output logic [255:0] t0_data,
    output logic         t0_valid,
    output logic [255:0] flit_in_data,
    output logic         flit_in_valid
);

    logic t0_bypass;

    assign accept = fab_tx_valid & fab_tx_ready;

    // BEAT COUNTER
    // A started flit is counted out through any reset, so the port never takes a late beat as a new flit.
    always_ff @(posedge clk) begin
        if (accept) begin
            ingress_busy <= 1'b1;
            ingress_beat <= 3'd1;
            ingress_to_queue <= ~ready_bypass;
        end else if (ingress_busy & ~chip_reset_settled) begin
            ingress_busy <= (ingress_beat != 3'd7);
            ingress_beat <= ingress_beat + 3'd1;
        end else if (chip_reset) begin
            ingress_busy <= 1'b0;
            ingress_beat <= 3'd0;
            ingress_to_queue <= 1'b0;
        end
    end

    // T0
    always_ff @(posedge clk) begin
        t0_data <= fab_tx_data;
    end

    always_ff @(posedge clk) begin
        if (chip_reset) begin
            t0_valid <= 1'b0;
            t0_bypass <= 1'b0;
        end else begin
            t0_valid <= accept | ingress_busy;
            t0_bypass <= (accept & ready_bypass) | (ingress_busy & ~ingress_to_queue);
        end
    end

    // T1 WITH QUEUE BYPASS
    always_ff @(posedge clk) begin
        flit_in_data <= queue_read_valid ? queue_read_data : t0_data;
    end

    always_ff @(posedge clk) begin
        if (chip_reset) begin
            flit_in_valid <= 1'b0;
        end else begin
            flit_in_valid <= queue_read_valid | t0_bypass;
        end
    end

    // A flit starts only at a flit boundary of the port.
    assert property (@(posedge clk) disable iff (pin_reset_n !== 1'b1 || chip_reset !== 1'b0) !(accept && ingress_busy));

endmodule
