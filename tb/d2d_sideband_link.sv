`timescale 1ns/1ps

module d2d_sideband_link (
  input  logic        clk,
  input  logic [4:0]  latency,       // cycles, 1 to 31
  input  logic        tx_valid,
  input  logic [63:0] tx_data,
  input  logic        inject_valid,
  input  logic [63:0] inject_data,
  output logic        rx_valid,
  output logic [63:0] rx_data
);

  logic        stage_valid [0:30];
  logic [63:0] stage_data [0:30];

  // DELAY LINE
  always @(posedge clk) begin
    stage_valid[0] <= tx_valid === 1'b1;
    stage_data[0] <= tx_data;
    for (int k = 1; k < 31; k++) begin
      stage_valid[k] <= stage_valid[k-1];
      stage_data[k] <= stage_data[k-1];
    end
  end

  initial
    for (int k = 0; k < 31; k++)
      stage_valid[k] = 1'b0;

  assign rx_valid = stage_valid[latency - 5'd1] | inject_valid;
  assign rx_data = inject_valid ? inject_data : stage_data[latency - 5'd1];

endmodule
