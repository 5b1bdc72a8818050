// AHB-Lite slave for the top registers and the partitions' register buses.
module ahb_slave (
    input  logic             clk,
    input  logic             core_rst_n,
    input  logic             chip_reset,
    input  logic             hsel,
    input  logic [31:0]      haddr,
    input  logic [1:0]       htrans,
    input  logic             hwrite,
    input  logic [2:0]       hsize,
    input  logic [31:0]      hwdata,
    input  logic             hready,
    output logic             hreadyout,
    output logic [31:0]      hrdata,
    output logic             hresp,
    input  logic [3:0]       soft_reset,
    input  logic [3:0]       partition_reset,
    output logic             access_write,
    output logic [7:0]       access_index,
    output logic [31:0]      access_wdata,
    output logic             top_write,
    input  logic [31:0]      top_rdata,        // registered in the register file from access_index
    output logic [3:0]       module_start,
    input  logic [3:0]       module_done,
    input  logic [3:0][31:0] module_rdata
);

    localparam logic [2:0] IDLE = 3'd0;
    localparam logic [2:0] DECODE = 3'd1;
    localparam logic [2:0] TOP = 3'd2;
    localparam logic [2:0] MODULE_WAIT = 3'd3;
    localparam logic [2:0] MODULE_BUSY = 3'd4;
    localparam logic [2:0] ERROR_FIRST = 3'd5;
    localparam logic [2:0] ERROR_SECOND = 3'd6;
    localparam logic [2:0] WORD = 3'd2;

    logic [2:0]  state;
    logic        capture;
    logic        size_ok;
    logic [21:0] access_page;      // haddr[31:10]
    logic        top_hit;
    logic [3:0]  module_hit;
    logic        top_select;
    logic [3:0]  module_select;
    logic [3:0]  partition_reset_seen;
    logic [2:0][3:0] soft_reset_recent;   // SOFT_RESET one to three cycles ago
    logic        module_blocked;
    logic        module_answered;
    logic [31:0] module_read_mux;
    logic [31:0] module_read;
    logic        module_start_next;

    // ADDRESS PHASE
    // The address phase is loaded without a reset and used only after the state machine has taken it, so a
    // transfer in the first cycle after core_rst_n rises is captured although the registered reset still holds.
    assign capture = hsel & htrans[1] & hready & hreadyout;

    always_ff @(posedge clk) begin
        if (capture) begin
            size_ok <= (hsize == WORD);
            access_page <= haddr[31:10];
            access_write <= hwrite;
            access_index <= haddr[9:2];
        end
    end

    // DECODE
    assign top_hit = (access_page == 22'd0);

    always_comb begin
        for (int m = 0; m < 4; m++) begin
            module_hit[m] = (access_page == 22'(m + 1));
        end
    end

    always_ff @(posedge clk) begin
        if (chip_reset) begin
            top_select <= 1'b0;
            module_select <= 4'd0;
        end else if (state == DECODE) begin
            top_select <= top_hit;
            module_select <= module_hit;
        end
    end

    always_ff @(posedge clk) begin
        if (state == DECODE) begin
            access_wdata <= hwdata;
        end
    end

    assign top_write = (state == TOP) & access_write & top_select;

    // MODULE ACCESS
    // The start pulse, the acknowledge and the read data are registered on their way between the slave and the
    // far slices, which costs two wait states.
    // A slice applies its soft reset from its own copy of the bit, one cycle late, so a reset can still start in
    // the cycle after a clearing write and reach the partition 3 cycles after the bit cleared here. A module is
    // not started while its bit was set in the last 3 cycles, and from then on partition_reset_seen shows it.
    always_ff @(posedge clk) begin
        if (chip_reset) begin
            partition_reset_seen <= 4'hF;
            soft_reset_recent <= '0;
        end else begin
            partition_reset_seen <= partition_reset;
            soft_reset_recent <= {soft_reset_recent[1:0], soft_reset};
        end
    end

    assign module_blocked = |(module_select & (partition_reset_seen | soft_reset_recent[0] | soft_reset_recent[1]
                                               | soft_reset_recent[2]));
    assign module_start_next = (state == MODULE_WAIT) & ~module_blocked;

    always_ff @(posedge clk) begin
        if (chip_reset) begin
            module_start <= 4'd0;
            module_answered <= 1'b0;
        end else begin
            module_start <= module_start_next ? module_select : 4'd0;
            module_answered <= |(module_select & module_done);
        end
    end

    always_comb begin
        module_read_mux = 32'd0;
        for (int m = 0; m < 4; m++) begin
            module_read_mux = module_read_mux | (module_rdata[m] & {32{module_select[m]}});
        end
    end

    always_ff @(posedge clk) begin
        module_read <= module_read_mux;
    end

    // READ DATA
    always_ff @(posedge clk) begin
        if (chip_reset) begin
            hrdata <= 32'd0;
        end else if (state == TOP) begin
            hrdata <= top_select ? top_rdata : 32'd0;
        end else if ((state == MODULE_BUSY) & module_answered) begin
            hrdata <= module_read;
        end
    end

    // DATA PHASE
    // Only these flops take core_rst_n itself, so the slave is idle with hreadyout high in the first cycle after
    // reset and takes a transfer there.
    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            state <= IDLE;
            hreadyout <= 1'b1;
            hresp <= 1'b0;
        end else begin
            case (state)
                DECODE: begin
                    if (~size_ok | (|(module_hit & soft_reset))) begin
                        state <= ERROR_FIRST;
                        hresp <= 1'b1;
                    end else if (|module_hit) begin
                        state <= MODULE_WAIT;
                    end else begin
                        state <= TOP;
                    end
                end
                TOP: begin
                    state <= IDLE;
                    hreadyout <= 1'b1;
                end
                MODULE_WAIT: begin
                    if (~module_blocked) begin
                        state <= MODULE_BUSY;
                    end
                end
                MODULE_BUSY: begin
                    if (module_answered) begin
                        state <= IDLE;
                        hreadyout <= 1'b1;
                    end
                end
                ERROR_FIRST: begin
                    state <= ERROR_SECOND;
                    hreadyout <= 1'b1;
                end
                default: begin
                    hresp <= 1'b0;
                    if (capture) begin
                        state <= DECODE;
                        hreadyout <= 1'b0;
                    end else begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

endmodule
