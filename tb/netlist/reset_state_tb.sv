// Four-state check that no control output of the top is unknown after chip reset.
`timescale 1ns/10ps

module reset_state_tb;

  localparam real PERIOD = 1.0;

  int reset_cycles = 16;
  int check_cycles = 64;

  logic clk_core = 1'b0;
  logic core_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  // PHY
  wire [271:0] phy0_tx_lane, phy1_tx_lane, phy2_tx_lane, phy3_tx_lane;
  logic [271:0] phy0_rx_lane = '0, phy1_rx_lane = '0, phy2_rx_lane = '0, phy3_rx_lane = '0;
  wire [63:0] phy0_sb_tx_data, phy1_sb_tx_data, phy2_sb_tx_data, phy3_sb_tx_data;
  wire phy0_sb_tx_valid, phy1_sb_tx_valid, phy2_sb_tx_valid, phy3_sb_tx_valid;
  logic [63:0] phy0_sb_rx_data = '0, phy1_sb_rx_data = '0, phy2_sb_rx_data = '0, phy3_sb_rx_data = '0;
  logic phy0_sb_rx_valid = 1'b0, phy1_sb_rx_valid = 1'b0, phy2_sb_rx_valid = 1'b0, phy3_sb_rx_valid = 1'b0;
  wire phy0_park, phy1_park, phy2_park, phy3_park;

  // FABRIC
  logic [255:0] fab0_tx_data = '0, fab1_tx_data = '0, fab2_tx_data = '0, fab3_tx_data = '0;
  logic fab0_tx_valid = 1'b0, fab1_tx_valid = 1'b0, fab2_tx_valid = 1'b0, fab3_tx_valid = 1'b0;
  wire fab0_tx_ready, fab1_tx_ready, fab2_tx_ready, fab3_tx_ready;
  wire [255:0] fab0_rx_data, fab1_rx_data, fab2_rx_data, fab3_rx_data;
  wire fab0_rx_valid, fab1_rx_valid, fab2_rx_valid, fab3_rx_valid;
  logic fab0_rx_ready = 1'b1, fab1_rx_ready = 1'b1, fab2_rx_ready = 1'b1, fab3_rx_ready = 1'b1;

  // AHB-LITE
  logic ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;

  d2d_adapter dut (.*);

  // HELD OUTPUTS
  // Left out, because they carry no meaning yet after reset:
  // - phy<m>_tx_lane and fab<m>_rx_data, lane and fabric data before training and before any flit;
  // - phy<m>_sb_tx_data, qualified by phy<m>_sb_tx_valid and loaded with the first message;
  // - scan_out, which outside shift shows the state of the last data register of each chain.
  localparam int HELD = 19;
  logic [HELD-1:0][31:0] held;
  string held_name [HELD] = '{
      "phy0_sb_tx_valid", "phy0_park", "fab0_tx_ready", "fab0_rx_valid",
      "phy1_sb_tx_valid", "phy1_park", "fab1_tx_ready", "fab1_rx_valid",
      "phy2_sb_tx_valid", "phy2_park", "fab2_tx_ready", "fab2_rx_valid",
      "phy3_sb_tx_valid", "phy3_park", "fab3_tx_ready", "fab3_rx_valid",
      "ahb_hreadyout", "ahb_hrdata", "ahb_hresp"};

  assign held = {
      32'(ahb_hresp), ahb_hrdata, 32'(ahb_hreadyout),
      32'(fab3_rx_valid), 32'(fab3_tx_ready), 32'(phy3_park), 32'(phy3_sb_tx_valid),
      32'(fab2_rx_valid), 32'(fab2_tx_ready), 32'(phy2_park), 32'(phy2_sb_tx_valid),
      32'(fab1_rx_valid), 32'(fab1_tx_ready), 32'(phy1_park), 32'(phy1_sb_tx_valid),
      32'(fab0_rx_valid), 32'(fab0_tx_ready), 32'(phy0_park), 32'(phy0_sb_tx_valid)};

  // RESET AND CHECK
  // core_rst_n is low from the first edge, and every held output is read in
  // the low phase of each cycle from the release on.
  int unknown [HELD];
  int first_known [HELD];
  int errors = 0;

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("check_cycles=%d", check_cycles));
    for (int index = 0; index < HELD; index++) first_known[index] = -1;

    for (int cycle = 0; cycle < reset_cycles + check_cycles; cycle++) begin
      core_rst_n = cycle >= reset_cycles;
      #(PERIOD / 4) clk_core = 1'b1;
      #(PERIOD / 2) clk_core = 1'b0;
      #(PERIOD / 4);

      for (int index = 0; index < HELD; index++) begin
        if ($isunknown(held[index])) begin
          first_known[index] = -1;
          if (cycle >= reset_cycles) begin
            unknown[index]++;
            if (unknown[index] == 1)
              $display("RESET %s unknown in cycle %0d after the release: %b", held_name[index],
                       cycle - reset_cycles, held[index]);
          end
        end else if (first_known[index] < 0) begin
          first_known[index] = cycle;
        end
      end
    end

    for (int index = 0; index < HELD; index++) begin
      if (unknown[index] != 0) begin
        errors++;
        $display("RESET %s unknown in %0d of %0d cycles after the release", held_name[index], unknown[index],
                 check_cycles);
      end else begin
        $display("RESET %s known from cycle %0d (core_rst_n low for cycles 0 to %0d)", held_name[index],
                 first_known[index], reset_cycles - 1);
      end
    end
    $display("RESET %0d outputs held, %0d unknown, %0d cycles in reset, %0d checked after", HELD, errors,
             reset_cycles, check_cycles);
    if (errors != 0) $error("RESET FAIL");
    else $display("RESET PASS");
    $finish;
  end

endmodule
