// Top register file: identification, soft resets, power control and status.
module top_regs (
    input  logic            clk,
    input  logic            chip_reset,
    input  logic            write,
    input  logic [7:0]      index,
    input  logic [31:0]     wdata,
    output logic [31:0]     rdata,
    input  logic [3:0][1:0] power_state,
    input  logic [3:0]      gate_open,
    input  logic [3:0]      link_up,
    input  logic [3:0]      link_parked,
    input  logic [3:0][5:0] queue_count,
    input  logic [3:0]      sb_dropped,
    output logic [3:0]      soft_reset,
    output logic [3:0]      auto_sleep,
    output logic [3:0]      software_wake,
    output logic [15:0]     idle_threshold
);

    localparam logic [7:0] INDEX_ID = 8'd0;
    localparam logic [7:0] INDEX_SOFT_RESET = 8'd1;
    localparam logic [7:0] INDEX_PM_CTRL = 8'd2;
    localparam logic [7:0] INDEX_PM_WAKE = 8'd3;
    localparam logic [7:0] INDEX_IDLE_THRESHOLD = 8'd4;
    localparam logic [7:0] INDEX_PM_STATUS = 8'd5;
    localparam logic [7:0] INDEX_QUEUE_STATUS = 8'd6;
    localparam logic [7:0] INDEX_SB_DROPPED = 8'd7;
    localparam logic [31:0] DESIGN_ID = 32'hD2D0_0001;

    logic [15:0] sb_dropped_count;
    logic [3:0]  dropped_seen;
    logic [2:0]  dropped_now;
    logic        dropped_near_full;
    logic [3:0]  dropped_low_sum;
    logic [31:0] power_status;
    logic [31:0] queue_status;
    logic [31:0] read_mux;

    // CONTROL REGISTERS
    always_ff @(posedge clk) begin
        if (chip_reset) begin
            soft_reset <= 4'd0;
            auto_sleep <= 4'd0;
            idle_threshold <= 16'h0100;
        end else if (write) begin
            soft_reset <= (index == INDEX_SOFT_RESET) ? wdata[3:0] : soft_reset;
            auto_sleep <= (index == INDEX_PM_CTRL) ? wdata[3:0] : auto_sleep;
            idle_threshold <= (index == INDEX_IDLE_THRESHOLD) ? wdata[15:0] : idle_threshold;
        end
    end

    always_ff @(posedge clk) begin
        if (chip_reset) begin
            software_wake <= 4'd0;
        end else begin
            software_wake <= (write & (index == INDEX_PM_WAKE)) ? wdata[3:0] : 4'd0;
        end
    end

    // SIDEBAND DROP COUNTER
    // The drop flags come from the far ends of the spine, so they are registered here before the adder.
    // A clearing write wins over an increment in the same cycle.
    always_ff @(posedge clk) begin
        if (chip_reset) begin
            dropped_seen <= 4'd0;
        end else begin
            dropped_seen <= sb_dropped;
        end
    end

    assign dropped_now = {2'd0, dropped_seen[0]} + {2'd0, dropped_seen[1]} + {2'd0, dropped_seen[2]} + {2'd0, dropped_seen[3]};

    // At most 4 are added in a cycle, so the count can only saturate from 0xFFF8 upwards. The saturation is
    // then decided on the low 3 bits, and the carry of the full adder stays off the critical path.
    assign dropped_near_full = &sb_dropped_count[15:3];
    assign dropped_low_sum = {1'b0, sb_dropped_count[2:0]} + {1'b0, dropped_now};

    always_ff @(posedge clk) begin
        if (chip_reset | (write & (index == INDEX_SB_DROPPED))) begin
            sb_dropped_count <= 16'd0;
        end else if (dropped_near_full) begin
            sb_dropped_count <= dropped_low_sum[3] ? 16'hFFFF : {13'h1FFF, dropped_low_sum[2:0]};
        end else begin
            sb_dropped_count <= sb_dropped_count + {13'd0, dropped_now};
        end
    end

    // READ
    always_comb begin
        for (int m = 0; m < 4; m++) begin
            power_status[8*m +: 8] = {3'd0, link_parked[m], link_up[m], gate_open[m], power_state[m]};
            queue_status[8*m +: 8] = {2'd0, queue_count[m]};
        end
    end

    always_comb begin
        case (index)
            INDEX_ID: read_mux = DESIGN_ID;
            INDEX_SOFT_RESET: read_mux = {28'd0, soft_reset};
            INDEX_PM_CTRL: read_mux = {28'd0, auto_sleep};
            INDEX_IDLE_THRESHOLD: read_mux = {16'd0, idle_threshold};
            INDEX_PM_STATUS: read_mux = power_status;
            INDEX_QUEUE_STATUS: read_mux = queue_status;
            INDEX_SB_DROPPED: read_mux = {16'd0, sb_dropped_count};
            default: read_mux = 32'd0;
        endcase
    end

    // The read data is registered, so rdata shows the register selected by the index of the cycle before.
    always_ff @(posedge clk) begin
        rdata <= read_mux;
    end

endmodule
