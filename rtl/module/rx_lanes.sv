// Receive lane input register, per-lane PRBS checkers, error counters and repair map.
module rx_lanes (
  input  logic           clk,
  input  logic           reset_n,
  input  logic [271:0]   rx_lane,
  input  logic           test_clear,
  input  logic           test_count,
  input  logic           test_finish,
  output logic [271:0]   lane_data,
  output logic [19:0]    rx_map,
  output logic           unrepairable,
  output logic [679:0]   lane_errors         // 10 bits per physical lane
);

  localparam int LANES = 68;
  localparam int ERROR_LIMIT = 8;
  localparam int RUN_LIMIT = 8;

  // LANE INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_data <= '0;
    end else begin
      lane_data <= rx_lane;
    end
  end

  // PRBS CHECKERS
  // The mismatch count of a cycle is registered before it is added, so the count window and the map both land
  // one cycle after the steps from the state machine.
  logic [LANES-1:0] lane_failed;
  logic             count_delayed;
  logic             finish_delayed;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_delayed <= 1'b0;
      finish_delayed <= 1'b0;
    end else begin
      count_delayed <= test_count;
      finish_delayed <= test_finish;
    end
  end

  for (genvar p = 0; p < LANES; p++) begin : g_lane
    logic [6:0]  history;            // last seven bits, bit 6 newest
    logic [10:0] stream;             // history then this cycle's bits in order
    logic [3:0]  mismatch;
    logic [2:0]  mismatch_count;
    logic [2:0]  mismatch_delayed;
    logic [9:0]  error_count;
    logic [3:0]  run_length;
    logic [3:0]  run_step [5];
    logic        run_failed;
    logic        run_hit;

    assign stream = {lane_data[4*p+3], lane_data[4*p+2], lane_data[4*p+1], lane_data[4*p], history};

    // Self-synchronising check of x^7 + x^6 + 1
    for (genvar t = 0; t < 4; t++) begin : g_bit
      assign mismatch[t] = stream[7+t] ^ stream[1+t] ^ stream[t];
    end

    assign mismatch_count = 3'(mismatch[0]) + 3'(mismatch[1]) + 3'(mismatch[2]) + 3'(mismatch[3]);

    // Equal-bit run length, saturating at the limit
    assign run_step[0] = run_length;
    for (genvar t = 0; t < 4; t++) begin : g_run
      assign run_step[t+1] = stream[7+t] != stream[6+t] ? 4'd1
                             : run_step[t] == 4'(RUN_LIMIT) ? run_step[t] : run_step[t] + 4'd1;
    end
    assign run_hit = run_step[1] == 4'(RUN_LIMIT) || run_step[2] == 4'(RUN_LIMIT)
                     || run_step[3] == 4'(RUN_LIMIT) || run_step[4] == 4'(RUN_LIMIT);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        history <= 7'd0;
      end else begin
        history <= stream[10:4];
      end
    end

    always_ff @(posedge clk) begin
      mismatch_delayed <= mismatch_count;
    end

    always_ff @(posedge clk) begin
      if (!reset_n || test_clear) begin
        error_count <= 10'd0;
      end else if (count_delayed) begin
        error_count <= error_count + 10'(mismatch_delayed);
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n || test_clear) begin
        run_length <= 4'd0;
        run_failed <= 1'b0;
      end else if (test_count) begin
        run_length <= run_step[4];
        if (run_hit) begin
          run_failed <= 1'b1;
        end
      end
    end

    assign lane_failed[p] = error_count >= 10'(ERROR_LIMIT) || run_failed;
    assign lane_errors[10*p +: 10] = error_count;
  end

  // REPAIR MAP
  // One failed lane per group is repaired; a failed repair lane needs no
  // repair unless another lane of its group failed too.
  logic [3:0] group_unrepairable;

  for (genvar g = 0; g < 4; g++) begin : g_group
    logic [16:0] group_failed;
    logic [16:0] data_failed;
    logic [4:0]  failed_position;

    assign group_failed = lane_failed[17*g +: 17];
    assign data_failed = group_failed & ~17'h00100;

    always_comb begin
      failed_position = 5'd8;
      for (int q = 16; q >= 0; q--) begin
        if (data_failed[q]) begin
          failed_position = 5'(q);
        end
      end
    end

    assign group_unrepairable[g] = (data_failed & (data_failed - 17'd1)) != 17'd0
                                   || (data_failed != 17'd0 && group_failed[8]);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        rx_map[5*g +: 5] <= 5'd8;
      end else if (finish_delayed) begin
        rx_map[5*g +: 5] <= group_unrepairable[g] ? 5'd8 : failed_position;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      unrepairable <= 1'b0;
    end else if (finish_delayed) begin
      unrepairable <= |group_unrepairable;
    end
  end

endmodule
