// Scan shift flush through every chain of a level's netlist.
`timescale 1ns/10ps

`ifndef SCAN_DUT
`define SCAN_DUT d2d_module
`endif

module scan_shift_tb;

`include "scan_expect.svh"

  localparam real PERIOD = 10.0;

  // CHAIN SIZES
  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++)
      if (SCAN_FLOPS[chain] > longest) longest = SCAN_FLOPS[chain];
    return longest;
  endfunction

  localparam int LONGEST = longest_chain();
  localparam int EDGES = 2 * LONGEST + 1;

  logic clk_core = 1'b0;
  logic core_rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  `SCAN_DUT dut (
      .clk_core(clk_core),
      .core_rst_n(core_rst_n),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .scan_in(scan_in),
      .scan_out(scan_out)
  );

  // PATTERN
  // One 31-bit LFSR a chain, each with its own seed, so that a chain that is
  // one flop too long or too short, or crossed with another, cannot match by chance.
  bit pattern [SCAN_CHAINS][1:EDGES];

  initial begin
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      automatic logic [30:0] lfsr = 31'h1234567 + 31'(chain) * 31'h0101_0101;
      for (int edge_index = 1; edge_index <= EDGES; edge_index++) begin
        pattern[chain][edge_index] = lfsr[0];
        lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
      end
    end
  end

  // SHIFT AND CHECK
  // scan_in is set 4 ns before each rising edge. scan_out is read at the same
  // point, in the low phase, once the lock-up latches have passed their data.
  // After edge e, chain c shows the bit that entered at edge e - SCAN_FLOPS[c] + 1.
  int checked [SCAN_CHAINS];
  int errors = 0;

  initial begin
    $display("SCAN chains %0d, longest %0d flops", SCAN_CHAINS, LONGEST);
    for (int edge_index = 1; edge_index <= EDGES + 1; edge_index++) begin
      #(PERIOD / 2 - 4.0);

      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        automatic int entered = edge_index - 1 - SCAN_FLOPS[chain] + 1;
        logic expected;
        if (entered < 1) continue;
        expected = pattern[chain][entered] ^ SCAN_INVERTS[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          errors++;
          if (errors <= 10)
            $display("SCAN mismatch chain %0d after edge %0d: scan_out %b, expected %b (bit %0d of the pattern)",
                     chain, edge_index - 1, scan_out[chain], expected, entered);
        end
      end

      if (edge_index <= EDGES)
        for (int chain = 0; chain < SCAN_CHAINS; chain++) scan_in[chain] = pattern[chain][edge_index];

      #4.0 clk_core = 1'b1;
      #(PERIOD / 2) clk_core = 1'b0;
    end

    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      $display("SCAN chain %0d: %0d flops, inverting %0d, %0d bits checked", chain, SCAN_FLOPS[chain],
               SCAN_INVERTS[chain], checked[chain]);
      if (checked[chain] < SCAN_FLOPS[chain] + 1) begin
        $display("SCAN chain %0d: too few bits checked", chain);
        errors++;
      end
    end
    $display("SCAN %0d edges at %0.1f ns, %0d mismatches", EDGES, PERIOD, errors);
    if (errors != 0) $error("SCAN FAIL");
    else $display("SCAN PASS");
    $finish;
  end

endmodule
