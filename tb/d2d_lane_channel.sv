`timescale 1ns/1ps

module d2d_lane_channel (
  input  logic         clk,
  input  logic [271:0] tx_lane,
  output logic [271:0] rx_lane,
  input  logic [3:0]   latency,       // whole cycles, every lane
  input  logic [407:0] skew,          // bits, 6 per lane
  input  logic [67:0]  dead,
  input  logic [67:0]  stuck,         // level of a dead lane
  input  logic [271:0] flip
);

  logic [271:0] history [0:16];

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
          rx_lane[4*p + t] = tx_lane[4*p + source];
        end else begin
          back = (3 - source) / 4;
          rx_lane[4*p + t] = history[back-1][4*p + source + 4*back];
        end
        if (dead[p])
          rx_lane[4*p + t] = stuck[p];
        rx_lane[4*p + t] = rx_lane[4*p + t] ^ flip[4*p + t];
      end
    end
  end

endmodule
