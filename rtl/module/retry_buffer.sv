// Retry buffer of 32 flits on four single-port SRAMs, one 64-bit slice each.
module retry_buffer (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         write_start,
  input  logic         read_start,
  input  logic [4:0]   buffer_index,
  input  logic [255:0] write_data,      // flit_in beats, written on the T2 edge
  output logic [255:0] read_data
);

  // ACCESS SEQUENCER
  logic       access_busy;
  logic       access_write;
  logic [7:0] access_address;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_busy <= 1'b0;
      access_write <= 1'b0;
      access_address <= 8'd0;
    end else if (write_start || read_start) begin
      access_busy <= 1'b1;
      access_write <= write_start;
      access_address <= {buffer_index, 3'd0};
    end else if (access_busy) begin
      access_address <= access_address + 8'd1;
      if (access_address[2:0] == 3'd7) begin
        access_busy <= 1'b0;
      end
    end
  end

  // SRAM SLICES
  for (genvar k = 0; k < 4; k++) begin : g_slice
    sram_256x64 u_sram (
      .clk   (clk),
      .ce    (access_busy),
      .we    (access_write),
      .addr  (access_address),
      .wdata (write_data[64 * k +: 64]),
      .rdata (read_data[64 * k +: 64])
    );
  end

endmodule
