// AHB-Lite slave for the top registers and the partitions' register buses.
module ahb_slave (
    input  logic             clk,
    input  logic             core_rst_n,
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
    input  logic [31:0]      top_rdata,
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
    logic        top_select;
    logic [3:0]  module_select;
    logic [3:0]  address_module;
    logic        module_blocked;
    logic        module_answered;
    logic [31:0] module_read;

    // ADDRESS PHASE
    assign capture = hsel & htrans[1] & hready & hreadyout;

    always_comb begin
        for (int m = 0; m < 4; m++) begin
            address_module[m] = (haddr[31:13] == 19'd0) & (haddr[12:10] == 3'(m + 1));
        end
    end

    // The address phase is taken on core_rst_n itself, so a transfer in the first cycle after reset is not lost.
    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            size_ok <= 1'b0;
            top_select <= 1'b0;
            module_select <= 4'd0;
            access_write <= 1'b0;
            access_index <= 8'd0;
        end else if (capture) begin
            size_ok <= (hsize == WORD);
            top_select <= (haddr[31:10] == 22'd0);
            module_select <= address_module;
            access_write <= hwrite;
            access_index <= haddr[9:2];
        end
    end

    // DATA PHASE
    assign module_blocked = |(module_select & partition_reset);
    assign module_answered = |(module_select & module_done);
    assign top_write = (state == TOP) & access_write & top_select;

    always_comb begin
        module_read = 32'd0;
        for (int m = 0; m < 4; m++) begin
            module_read = module_read | (module_select[m] ? module_rdata[m] : 32'd0);
        end
    end

    always_comb begin
        module_start = 4'd0;
        if ((state == MODULE_WAIT) & ~module_blocked) begin
            module_start = module_select;
        end
    end

    always_ff @(posedge clk) begin
        if (state == DECODE) begin
            access_wdata <= hwdata;
        end
    end

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            state <= IDLE;
            hreadyout <= 1'b1;
            hresp <= 1'b0;
            hrdata <= 32'd0;
        end else begin
            case (state)
                DECODE: begin
                    if (~size_ok | (|(module_select & soft_reset))) begin
                        state <= ERROR_FIRST;
                        hresp <= 1'b1;
                    end else if (|module_select) begin
                        state <= MODULE_WAIT;
                    end else begin
                        state <= TOP;
                    end
                end
                TOP: begin
                    state <= IDLE;
                    hreadyout <= 1'b1;
                    hrdata <= top_select ? top_rdata : 32'd0;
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
                        hrdata <= module_read;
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
