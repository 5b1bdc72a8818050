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
    logic [2:0]  dropped_now;
    logic [16:0] dropped_sum;
    logic [31:0] power_status;
    logic [31:0] queue_status;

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
    // A clearing write wins over an increment in the same cycle.
    assign dropped_now = {2'd0, sb_dropped[0]} + {2'd0, sb_dropped[1]} + {2'd0, sb_dropped[2]} + {2'd0, sb_dropped[3]};
    assign dropped_sum = {1'b0, sb_dropped_count} + {14'd0, dropped_now};

    always_ff @(posedge clk) begin
        if (chip_reset | (write & (index == INDEX_SB_DROPPED))) begin
            sb_dropped_count <= 16'd0;
        end else begin
            sb_dropped_count <= dropped_sum[16] ? 16'hFFFF : dropped_sum[15:0];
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
            INDEX_ID: rdata = DESIGN_ID;
            INDEX_SOFT_RESET: rdata = {28'd0, soft_reset};
            INDEX_PM_CTRL: rdata = {28'd0, auto_sleep};
            INDEX_IDLE_THRESHOLD: rdata = {16'd0, idle_threshold};
            INDEX_PM_STATUS: rdata = power_status;
            INDEX_QUEUE_STATUS: rdata = queue_status;
            INDEX_SB_DROPPED: rdata = {16'd0, sb_dropped_count};
            default: rdata = 32'd0;
        endcase
    end

endmodule
