// Four-entry queue for sideband messages.
module message_fifo #(
    parameter int WIDTH = 64
) (
    input  logic             clk,
    input  logic             pin_reset_n,  // core_rst_n pin, for the checks only
    input  logic             reset,
    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    input  logic             pop,
    output logic [WIDTH-1:0] head,
    output logic             empty,
    output logic             full
);

    logic [WIDTH-1:0] entry [4];
    logic [1:0]       write_pointer;
    logic [1:0]       read_pointer;
    logic [2:0]       count;

    always_ff @(posedge clk) begin
        if (push) begin
            entry[write_pointer] <= push_data;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            count <= 3'd0;
        end else begin
            write_pointer <= write_pointer + {1'b0, push};
            read_pointer <= read_pointer + {1'b0, pop};
            count <= count + {2'd0, push} - {2'd0, pop};
        end
    end

    assign head = entry[read_pointer];
    assign empty = (count == 3'd0);
    assign full = count[2];

    // The module reset is known only from the second clock edge after power-up, so an unknown reset disables the checks.
    assert property (@(posedge clk) disable iff (pin_reset_n !== 1'b1 || reset !== 1'b0) !(push && full && !pop));
    assert property (@(posedge clk) disable iff (pin_reset_n !== 1'b1 || reset !== 1'b0) !(pop && empty));

endmodule
