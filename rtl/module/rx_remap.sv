// Receive repair remap from physical lanes to the logical beat, with the beat's CRC data term.
module rx_remap (
  input  logic         clk,
  input  logic         reset_n,
  input  logic [271:0] deskewed_data,
  input  logic         frame_marker,
  input  logic [19:0]  rx_map,
  output logic [255:0] beat_data,
  output logic [15:0]  beat_term,           // CRC data term of beat_data
  output logic         frame_sync
);

  logic [255:0] beat_next;

  // Logical lane j of a group uses position j, or j+1 from the failed position on. The map changes only at the
  // end of a lane test, so the lane selects are registered to keep the map compare off the CRC path.
  for (genvar g = 0; g < 4; g++) begin : g_group
    logic [4:0] failed_position;

    assign failed_position = rx_map[5*g +: 5];

    for (genvar j = 0; j < 16; j++) begin : g_lane
      localparam int NEAR = 17 * g + j;
      localparam int LOGICAL = 16 * g + j;

      logic shift;

      always_ff @(posedge clk) begin
        shift <= 5'(j) >= failed_position;
      end

      assign beat_next[4*LOGICAL +: 4] = shift ? deskewed_data[4*(NEAR+1) +: 4] : deskewed_data[4*NEAR +: 4];
    end
  end

  // CRC DATA TERM
  // Folding the beat here, a cycle ahead of the CRC state, keeps the 256-bit tree off the check stage.
  logic [15:0] term_next;

  crc16_beat u_crc_term (
    .data       (beat_next),
    .data_term  (term_next),
    .high_bits  (16'h0000),
    .high_term  (),
    .partial    (16'h0000),
    .state      (16'h0000),
    .first      (1'b0),
    .next_state ()
  );

  always_ff @(posedge clk) begin
    beat_data <= beat_next;
    beat_term <= term_next;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_sync <= 1'b0;
    end else begin
      frame_sync <= frame_marker;
    end
  end

endmodule
