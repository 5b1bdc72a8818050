// Registered chip reset and the reset of each partition.
module reset_pipe (
    input  logic       clk,
    input  logic       core_rst_n,
    input  logic [3:0] soft_apply,         // slice m asks for its soft reset: bit set and at a flit boundary
    input  logic [3:0] gate_enable,        // root gate of module m passes the next edge
    output logic       chip_reset,
    output logic [3:0] slice_chip_reset,   // copy of chip_reset for slice m
    output logic       chip_reset_settled, // chip reset asserted for 8 cycles in a row
    output logic [3:0] module_reset,       // chip reset or applied soft reset of module m
    output logic [3:0] partition_reset_n
);

    // A sideband round trip fits in the hold, so the answer to an earlier LINK_RESET of this end arrives while
    // the partition is still in reset and is lost there instead of being taken as the answer to the next one.
    localparam logic [6:0] HOLD_EDGES = 7'd64;

    logic [7:0] chip_reset_history;
    logic [6:0] hold_count [4];
    logic [6:0] hold_count_next [4];

    // CHIP RESET
    // core_rst_n drives this flop, the slices' copies of it and the AHB state machine only, and everything else
    // takes a registered copy.
    always_ff @(posedge clk) begin
        chip_reset <= ~core_rst_n;
        chip_reset_history <= {chip_reset_history[6:0], chip_reset};
    end

    // Each slice has a copy of its own, which stands by the slice's fabric pins and holds them low from the
    // first cycle of the reset: one register could not reach the ports of all four slices within that cycle.
    always_ff @(posedge clk) begin
        slice_chip_reset <= {4{~core_rst_n}};
    end

    assign chip_reset_settled = &chip_reset_history;

    // MODULE RESET
    always_ff @(posedge clk) begin
        module_reset <= {4{chip_reset}} | soft_apply;
    end

    // PARTITION RESET HOLD
    // Only edges that pass the root gate are counted, so the partition sees its reset on at least 64 of its own clocks.
    for (genvar m = 0; m < 4; m++) begin : hold
        always_comb begin
            hold_count_next[m] = hold_count[m];
            if (chip_reset | partition_reset_n[m]) begin
                hold_count_next[m] = 7'd0;
            end else if (gate_enable[m] & (hold_count[m] != HOLD_EDGES)) begin
                hold_count_next[m] = hold_count[m] + 7'd1;
            end
        end

        always_ff @(posedge clk) begin
            hold_count[m] <= hold_count_next[m];
            partition_reset_n[m] <= ~module_reset[m] & (partition_reset_n[m] | (hold_count_next[m] == HOLD_EDGES));
        end
    end

endmodule
