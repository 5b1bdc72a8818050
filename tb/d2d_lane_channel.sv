`timescale 1ns/1ps

module d2d_lane_channel (
  input  logic         clk,
  input  logic [271:0] tx_lane,
  output logic [271:0] rx_lane,
  input  logic [3:0]   latency,       // whole cycles, every lane
  input  logic [407:0] skew,          // bits, 6 per lane
  input  logic [67:0]  dead,
  input  logic [67:0]  stuck,         // level of a dead lane
  input  logic [271:0] flip,
  input  logic [67:0]  run_arm,       // pulse: lengthen the lane's next run of seven ones to eight
  output logic [67:0]  run_done,      // a run was forced in this cycle
  output logic [135:0] run_slot       // time slot of the forced bit, 2 per lane
);

  logic [271:0] history [0:16];
  logic [271:0] line_out;
  logic [67:0]  run_pending;
  logic [67:0]  run_forced;
  logic [3:0]   ones_run [68];
  logic [3:0]   ones_next [68];

  always @(posedge clk) begin
    history[0] <= tx_lane;
    for (int k = 1; k <= 16; k++)
      history[k] <= history[k-1];
  end

  // A delay of d bits moves a lane's stream d slots later, across cycles.
  always_comb begin
    int delay;
    int source;
    int back;
    for (int p = 0; p < 68; p++) begin
      delay = 4 * int'(latency) + int'(skew[6*p +: 6]);
      for (int t = 0; t < 4; t++) begin
        source = t - delay;
        if (source >= 0) begin
          line_out[4*p + t] = tx_lane[4*p + source];
        end else begin
          back = (3 - source) / 4;
          line_out[4*p + t] = history[back-1][4*p + source + 4*back];
        end
        if (dead[p])
          line_out[4*p + t] = stuck[p];
        line_out[4*p + t] = line_out[4*p + t] ^ flip[4*p + t];
      end
    end
  end

  // FORCED RUN
  // PRBS-7 has one run of seven ones per period. Turning the zero after it
  // into a one gives a run of eight equal bits for three checker mismatches,
  // so only the run rule can fail the lane. Each arm forces one run.
  always_comb begin
    rx_lane = line_out;
    run_forced = '0;
    run_slot = '0;
    for (int p = 0; p < 68; p++) begin
      ones_next[p] = ones_run[p];
      for (int t = 0; t < 4; t++) begin
        if (run_pending[p] && !run_forced[p] && ones_next[p] == 4'd7 && rx_lane[4*p + t] == 1'b0) begin
          rx_lane[4*p + t] = 1'b1;
          run_forced[p] = 1'b1;
          run_slot[2*p +: 2] = 2'(t);
        end
        if (rx_lane[4*p + t] === 1'b1)
          ones_next[p] = ones_next[p] == 4'd15 ? 4'd15 : ones_next[p] + 4'd1;
        else
          ones_next[p] = 4'd0;
      end
    end
  end

  assign run_done = run_forced;

  always @(posedge clk)
    for (int p = 0; p < 68; p++) begin
      ones_run[p] <= ones_next[p];
      if (run_arm[p])
        run_pending[p] <= 1'b1;
      else if (run_forced[p])
        run_pending[p] <= 1'b0;
    end

  initial begin
    run_pending = '0;
    for (int p = 0; p < 68; p++)
      ones_run[p] = '0;
  end

endmodule
