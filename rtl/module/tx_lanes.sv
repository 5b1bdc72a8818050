// Transmit striping, repair remap, PRBS and deskew patterns, lane output register and park.
module tx_lanes (
  input  logic         clk,
  input  logic         reset_n,
  input  logic [255:0] lane_beat,
  input  logic         lane_slot_start,
  input  logic         lane_slot_even,
  input  logic [2:0]   lane_mode,
  input  logic [19:0]  tx_map,
  output logic [271:0] tx_lane,
  output logic         park
);

  localparam logic [2:0] MODE_PRBS   = 3'd1;
  localparam logic [2:0] MODE_DESKEW = 3'd2;
  localparam logic [2:0] MODE_FLIT   = 3'd3;
  localparam logic [2:0] MODE_PARK   = 3'd4;

  logic marker_now;

  assign marker_now = lane_mode == MODE_DESKEW && lane_slot_start && lane_slot_even;

  for (genvar g = 0; g < 4; g++) begin : g_group
    logic [4:0] failed_position;

    assign failed_position = tx_map[5*g +: 5];

    for (genvar q = 0; q < 17; q++) begin : g_lane
      localparam int PHYSICAL = 17 * g + q;
      localparam int LOWER = 16 * g + (q > 0 ? q - 1 : 0);
      localparam int UPPER = 16 * g + (q < 16 ? q : 15);
      localparam logic [6:0] SEED = 7'(PHYSICAL + 1);

      logic       below;
      logic       above;
      logic [3:0] flit_bits;
      logic [3:0] prbs_bits;
      logic [6:0] prbs_state;
      logic [6:0] prbs_step [5];
      logic [3:0] lane_next;

      // Position q carries logical q below the failed lane and q-1 above it. The selects are registered,
      // because the map only changes on entry to DESKEW.
      always_ff @(posedge clk) begin
        below <= 5'(q) < failed_position;
        above <= 5'(q) > failed_position;
      end

      always_comb begin
        if (below) begin
          flit_bits = lane_beat[4*UPPER +: 4];
        end else if (above) begin
          flit_bits = lane_beat[4*LOWER +: 4];
        end else begin
          flit_bits = 4'd0;
        end
      end

      // PRBS-7 (x^7 + x^6 + 1), four bits a cycle, slot 0 first
      assign prbs_step[0] = prbs_state;
      for (genvar t = 0; t < 4; t++) begin : g_prbs
        assign prbs_bits[t] = prbs_step[t][5] ^ prbs_step[t][6];
        assign prbs_step[t+1] = {prbs_step[t][5:0], prbs_bits[t]};
      end

      always_ff @(posedge clk) begin
        if (!reset_n || lane_mode != MODE_PRBS) begin
          prbs_state <= SEED;
        end else begin
          prbs_state <= prbs_step[4];
        end
      end

      always_comb begin
        case (lane_mode)
          MODE_PRBS:   lane_next = prbs_bits;
          MODE_DESKEW: lane_next = (marker_now && (below || above)) ? 4'b1111 : 4'b0000;
          MODE_FLIT:   lane_next = flit_bits;
          default:     lane_next = 4'b0000;
        endcase
      end

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          tx_lane[4*PHYSICAL +: 4] <= 4'b0000;
        end else begin
          tx_lane[4*PHYSICAL +: 4] <= lane_next;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      park <= 1'b0;
    end else begin
      park <= lane_mode == MODE_PARK;
    end
  end

endmodule
