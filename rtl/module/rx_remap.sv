// Receive repair remap from physical lanes to the logical beat.
module rx_remap (
  input  logic         clk,
  input  logic         reset_n,
  input  logic [271:0] deskewed_data,
  input  logic         frame_marker,
  input  logic [19:0]  rx_map,
  output logic [255:0] beat_data,
  output logic         frame_sync
);

  // Logical lane j of a group uses position j, or j+1 from the failed position on
  for (genvar g = 0; g < 4; g++) begin : g_group
    logic [4:0] failed_position;

    assign failed_position = rx_map[5*g +: 5];

    for (genvar j = 0; j < 16; j++) begin : g_lane
      localparam int NEAR = 17 * g + j;
      localparam int LOGICAL = 16 * g + j;

      logic shift;

      assign shift = 5'(j) >= failed_position;

      always_ff @(posedge clk) begin
        beat_data[4*LOGICAL +: 4] <= shift ? deskewed_data[4*(NEAR+1) +: 4] : deskewed_data[4*NEAR +: 4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_sync <= 1'b0;
    end else begin
      frame_sync <= frame_marker;
    end
  end

endmodule
