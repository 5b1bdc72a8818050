// Link power manager of one module: idle timer, sleep and wake handshakes and the root clock gate.
module link_power_mgr (
    input  logic        clk,
    input  logic        test_enable,
    input  logic        module_reset,
    input  logic        partition_reset,     // partition held in reset: gate forced open
    input  logic        auto_sleep,
    input  logic [15:0] idle_threshold,
    input  logic        software_wake,
    input  logic        link_up,             // partition outputs
    input  logic        link_idle,
    input  logic        link_parked,
    input  logic        queue_empty,
    input  logic        ingress_quiet,       // no flit in progress at the port, in T0 or in T1
    input  logic        offer_pending,       // offer registered or its bypass ready pulse out
    input  logic        fabric_ready,        // fab_tx_ready high: a flit can be accepted in this cycle
    input  logic        sleep_request,       // partner messages
    input  logic        sleep_ack,
    input  logic        sleep_nak,
    input  logic        wake_request,
    input  logic        partition_message,
    input  logic        link_reset_request,
    input  logic        message_pending,
    input  logic        clock_request,       // register access
    output logic        module_clock,
    output logic        gate_enable,
    output logic        pm_sleep,
    output logic        pm_wake,
    output logic        pm_awake,
    output logic        send_valid,
    output logic [2:0]  send_code,
    output logic [1:0]  power_state,
    output logic        awake,
    output logic        awake_next,
    output logic        link_up_status,
    output logic        link_parked_status
);

    localparam logic [1:0] AWAKE = 2'd0;
    localparam logic [1:0] REQUESTING = 2'd1;
    localparam logic [1:0] ASLEEP = 2'd2;
    localparam logic [1:0] WAKING = 2'd3;

    localparam logic [2:0] SEND_SLEEP_REQ = 3'd0;
    localparam logic [2:0] SEND_SLEEP_ACK = 3'd1;
    localparam logic [2:0] SEND_SLEEP_NAK = 3'd2;
    localparam logic [2:0] SEND_WAKE_REQ = 3'd3;
    localparam logic [2:0] SEND_WAKE_ACK = 3'd4;

    logic [1:0]  state;
    logic [1:0]  state_next;
    logic        link_idle_status;
    logic        module_idle;
    logic        idle_clear;
    logic [15:0] idle_remaining;
    logic        threshold_reached;
    logic        wake_pending;
    logic        wake_pending_next;
    logic        answer_wake;
    logic        answer_wake_next;
    logic        message_wake;
    logic        message_wake_next;
    logic        held_wake;
    logic        refusal_owed;
    logic        refusal_owed_next;
    logic        partner_request;
    logic        request_deferred;
    logic        request_deferred_next;
    logic        decide;
    logic [1:0]  wake_step;
    logic        wake_signal;
    logic        sleep_next;
    logic        send_next;
    logic [2:0]  code_next;

    // PARTITION STATUS
    always_ff @(posedge clk) begin
        if (module_reset) begin
            link_up_status <= 1'b0;
            link_idle_status <= 1'b0;
            link_parked_status <= 1'b0;
        end else begin
            link_up_status <= link_up;
            link_idle_status <= link_idle;
            link_parked_status <= link_parked;
        end
    end

    // IDLE TIMER
    // Every input here is registered. A flit accepted in this cycle shows in T0 only in the next one, so no sleep
    // decision is taken while fab_tx_ready is high, nor in the cycle after an offer, where the bypass ready pulse is
    // decided from the awake state. An offer that the fabric leaves unused does not end the idle run.
    assign module_idle = link_idle_status & queue_empty & ingress_quiet & ~message_pending;
    assign decide = auto_sleep & module_idle & ~offer_pending & ~fabric_ready;
    assign idle_clear = module_reset | (state != AWAKE) | ~auto_sleep | ~module_idle;

    // The timer counts down from the threshold taken at the start of the idle run, so the request decision
    // needs only a zero test and the threshold copy feeds nothing but the load.
    always_ff @(posedge clk) begin
        if (idle_clear) begin
            idle_remaining <= idle_threshold;
        end else if (~threshold_reached) begin
            idle_remaining <= idle_remaining - 16'd1;
        end
    end

    assign threshold_reached = (idle_remaining == 16'd0);

    // HANDSHAKES
    // A partner request that meets an offer or its bypass ready pulse waits until the slot's flit, if any, is in T0.
    assign partner_request = sleep_request | request_deferred;
    assign wake_signal = (state == WAKING) & (wake_step == 2'd1);

    // A wake cause that comes after the sleep was agreed is held until the own partition has parked, so that the
    // partner never deskews against lanes that are still active. pm_sleep stays high meanwhile so it can park.
    assign held_wake = wake_pending | wake_request | software_wake | ~queue_empty;

    always_comb begin
        state_next = state;
        wake_pending_next = wake_pending;
        answer_wake_next = answer_wake;
        message_wake_next = message_wake;
        refusal_owed_next = refusal_owed;
        request_deferred_next = 1'b0;
        sleep_next = pm_sleep;
        send_next = 1'b0;
        code_next = SEND_SLEEP_REQ;
        case (state)
            AWAKE: begin
                wake_pending_next = 1'b0;
                answer_wake_next = 1'b0;
                message_wake_next = 1'b0;
                refusal_owed_next = 1'b0;
                if (partner_request & offer_pending) begin
                    request_deferred_next = 1'b1;
                end else if (partner_request) begin
                    request_deferred_next = 1'b0;
                    send_next = 1'b1;
                    if (decide) begin
                        code_next = SEND_SLEEP_ACK;
                        state_next = ASLEEP;
                        sleep_next = 1'b1;
                    end else begin
                        code_next = SEND_SLEEP_NAK;
                    end
                end else if (decide & threshold_reached) begin
                    send_next = 1'b1;
                    code_next = SEND_SLEEP_REQ;
                    state_next = REQUESTING;
                end
            end
            REQUESTING: begin
                // A crossing request counts as an ack, a wake request means the partner has already left sleep,
                // and a LINK_RESET request means the partner was reset and will not answer.
                if (wake_request) begin
                    answer_wake_next = 1'b1;
                    state_next = WAKING;
                end else if (sleep_ack | sleep_request) begin
                    state_next = ASLEEP;
                    sleep_next = 1'b1;
                end else if (sleep_nak | link_reset_request) begin
                    state_next = AWAKE;
                end
                if (partition_message | software_wake) begin
                    wake_pending_next = 1'b1;
                end
                if (partition_message) begin
                    message_wake_next = 1'b1;
                end
            end
            ASLEEP: begin
                if (wake_request) begin
                    answer_wake_next = 1'b1;
                end
                if (sleep_request) begin
                    refusal_owed_next = 1'b1;
                end
                if (held_wake) begin
                    wake_pending_next = 1'b1;
                end
                if (partition_message) begin
                    message_wake_next = 1'b1;
                end
                // A partition-bound message comes from a partner that is awake or waking, so it wakes at once
                if (partition_message | (wake_pending & message_wake) | (held_wake & link_parked_status)) begin
                    state_next = WAKING;
                end
            end
            default: begin
                if (sleep_request) begin
                    refusal_owed_next = 1'b1;
                end
                if (wake_request & (wake_step == 2'd0)) begin
                    answer_wake_next = 1'b1;
                end
                // A wake by a partition-bound message sends no WAKE_REQ, because its sender is already awake
                if (wake_signal) begin
                    sleep_next = 1'b0;
                    send_next = answer_wake | ~message_wake;
                    code_next = answer_wake ? SEND_WAKE_ACK : SEND_WAKE_REQ;
                end else if ((wake_step == 2'd2) & link_up_status) begin
                    state_next = AWAKE;
                end
            end
        endcase
        // A refusal owed in sleep or wake waits for a cycle without another message.
        if (refusal_owed_next & ~send_next) begin
            send_next = 1'b1;
            code_next = SEND_SLEEP_NAK;
            refusal_owed_next = 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (module_reset) begin
            state <= AWAKE;
            wake_pending <= 1'b0;
            answer_wake <= 1'b0;
            message_wake <= 1'b0;
            refusal_owed <= 1'b0;
            request_deferred <= 1'b0;
            pm_sleep <= 1'b0;
            pm_wake <= 1'b0;
            pm_awake <= 1'b1;
            send_valid <= 1'b0;
            send_code <= SEND_SLEEP_REQ;
        end else begin
            state <= state_next;
            wake_pending <= wake_pending_next;
            answer_wake <= answer_wake_next;
            message_wake <= message_wake_next;
            refusal_owed <= refusal_owed_next;
            request_deferred <= request_deferred_next;
            pm_sleep <= sleep_next;
            pm_wake <= wake_signal;
            pm_awake <= (state_next == AWAKE);
            send_valid <= send_next;
            send_code <= code_next;
        end
    end

    // WAKE SEQUENCE
    // The gate opens on entry to WAKING and pm_wake follows 2 cycles later.
    always_ff @(posedge clk) begin
        if (module_reset | (state != WAKING)) begin
            wake_step <= 2'd0;
        end else if (wake_step != 2'd2) begin
            wake_step <= wake_step + 2'd1;
        end
    end

    // ROOT CLOCK GATE
    always_ff @(posedge clk) begin
        if (module_reset) begin
            gate_enable <= 1'b1;
        end else begin
            gate_enable <= ~((state_next == ASLEEP) & link_parked_status) | partition_reset | clock_request | message_pending;
        end
    end

    clock_gate u_root_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (test_enable),
        .gated_clk   (module_clock)
    );

    assign power_state = state;
    assign awake = (state == AWAKE);
    assign awake_next = (state_next == AWAKE);

endmodule
