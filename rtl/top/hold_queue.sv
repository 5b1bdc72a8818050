// Wake holding queue of 32 flits in one single-port SRAM, with the bypass and drain rules.
module hold_queue (
    input  logic         clk,
    input  logic         pin_reset_n,      // core_rst_n pin, for the checks only
    input  logic         chip_reset,
    input  logic         module_reset,
    input  logic         soft_reset,       // slice copy of the SOFT_RESET bit: no new fabric flit
    input  logic         flit_in_offer,
    input  logic         awake,
    input  logic         link_up,
    input  logic         awake_next,       // power manager awake in the next cycle
    input  logic         link_up_next,     // partition link_up, registered as link_up in the next cycle
    input  logic         accept,
    input  logic         ingress_busy,
    input  logic [2:0]   ingress_beat,
    input  logic         ingress_to_queue,
    input  logic [255:0] write_data,       // T0
    output logic         fab_tx_ready,
    output logic         ready_bypass,
    output logic         offer_pending,
    output logic [255:0] read_data,
    output logic         read_valid,
    output logic [5:0]   queue_count
);

    logic       stream_mode;
    logic       stream_mode_next;
    logic       ready_registered;
    logic       queue_empty;
    logic       port_free;
    logic       write_beat;
    logic       write_last;
    logic       write_possible;
    logic       queue_accepted;
    logic       drain_start;
    logic       drain_active;
    logic       read_issue;
    logic       read_last;
    logic [2:0] read_beat;
    logic [4:0] write_pointer;
    logic [4:0] read_pointer;
    logic       bypass_ready;
    logic       queue_ready;
    logic       sram_enable;
    logic       sram_write;
    logic [7:0] sram_address;

    // OFFER
    always_ff @(posedge clk) begin
        if (module_reset) begin
            offer_pending <= 1'b0;
        end else begin
            offer_pending <= flit_in_offer;
        end
    end

    // MODE
    assign stream_mode = awake & link_up;
    assign stream_mode_next = awake_next & link_up_next;
    assign queue_empty = (queue_count == 6'd0);
    assign port_free = ~accept & ~(ingress_busy & (ingress_beat != 3'd7));
    assign write_beat = (accept & ~ready_bypass) | (ingress_busy & ingress_to_queue);
    assign write_last = ingress_busy & ingress_to_queue & (ingress_beat == 3'd7);

    // Registered stand-in for write_beat: a queue write is due, or can start on the ready of this cycle.
    // It keeps the fabric valid out of the drain and count logic, which sit far from the fabric pins.
    assign write_possible = (fab_tx_ready & ~ready_bypass) | (ingress_busy & ingress_to_queue);

    // FABRIC READY
    // A bypass ready is one cycle per offer, two cycles after the offer left the partition.
    // Queue ready is registered from the mode of the cycle it stands in, so it is low from the first cycle of
    // stream mode and the power manager never sees a ready left over from queue mode. port_free, which comes
    // from the fabric valid, joins both last.
    assign bypass_ready = offer_pending & stream_mode & queue_empty & ~soft_reset;
    assign queue_ready = ~stream_mode_next & ~queue_count[5] & ~drain_active & ~drain_start & ~soft_reset;

    always_ff @(posedge clk) begin
        if (module_reset) begin
            ready_registered <= 1'b0;
            ready_bypass <= 1'b0;
        end else begin
            ready_registered <= port_free & (bypass_ready | queue_ready);
            ready_bypass <= port_free & bypass_ready;
        end
    end

    // The module reset comes two cycles after the pin; the registered chip reset holds ready low from the first.
    assign fab_tx_ready = ready_registered & ~chip_reset;

    // DRAIN
    // A drain starts only when no queue write is due, so the SRAM never reads and writes in one slot.
    assign drain_start = offer_pending & stream_mode & ~queue_empty & ~write_possible & ~soft_reset;
    assign read_issue = drain_start | drain_active;
    assign read_last = read_issue & (read_beat == 3'd7);

    always_ff @(posedge clk) begin
        if (module_reset) begin
            drain_active <= 1'b0;
            read_beat <= 3'd0;
            read_pointer <= 5'd0;
        end else if (read_issue) begin
            drain_active <= ~read_last;
            read_beat <= read_beat + 3'd1;
            read_pointer <= read_pointer + {4'd0, read_last};
        end
    end

    // WRITE POINTER AND COUNT
    // The count takes a queued flit one cycle after its acceptance. The port is then busy for 7 more cycles,
    // so every decision on the count that follows an acceptance already sees it.
    always_ff @(posedge clk) begin
        if (module_reset) begin
            write_pointer <= 5'd0;
            queue_accepted <= 1'b0;
            queue_count <= 6'd0;
        end else begin
            write_pointer <= write_pointer + {4'd0, write_last};
            queue_accepted <= accept & ~ready_bypass;
            queue_count <= queue_count + {5'd0, queue_accepted} - {5'd0, read_last};
        end
    end

    // SRAM
    always_ff @(posedge clk) begin
        if (module_reset) begin
            sram_enable <= 1'b0;
            sram_write <= 1'b0;
        end else begin
            sram_enable <= write_beat | read_issue;
            sram_write <= write_beat;
        end
    end

    always_ff @(posedge clk) begin
        sram_address <= read_issue ? {read_pointer, read_beat} : {write_pointer, ingress_beat};
    end

    sram_256x256 u_sram (
        .clk   (clk),
        .ce    (sram_enable),
        .we    (sram_write),
        .addr  (sram_address),
        .wdata (write_data),
        .rdata (read_data)
    );

    always_ff @(posedge clk) begin
        if (module_reset) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= sram_enable & ~sram_write;
        end
    end

    // The checks wait for the reset pin, because the registered resets start from any value at power-up.
    assert property (@(posedge clk) disable iff (pin_reset_n !== 1'b1 || module_reset !== 1'b0) !(write_beat && read_issue));
    assert property (@(posedge clk) disable iff (pin_reset_n !== 1'b1 || module_reset !== 1'b0) !(drain_start && drain_active));
    assert property (@(posedge clk) disable iff (pin_reset_n !== 1'b1 || module_reset !== 1'b0) !(accept && !ready_bypass && queue_count[5]));
    assert property (@(posedge clk) disable iff (pin_reset_n !== 1'b1 || module_reset !== 1'b0) !(accept && !ready_bypass && queue_accepted));

endmodule
