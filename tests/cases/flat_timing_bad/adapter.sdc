# CLOCK
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# DRIVERS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk_core]
set_input_delay -clock clk_core 0 [get_ports fab_in]

# PHY
# tx_lane of each copy drives its port with no cell of the top between, each delay counted from the copy's
# own lane register. Copy 0's delay leaves its lane 80 ps less than the budget of 480 ps.
set_output_delay -clock clk_core -reference_pin [get_pins u_module0/tx_lane_reg/CLK] -max 560 [get_ports phy_tx_lane0]
set_output_delay -clock clk_core -reference_pin [get_pins u_module0/tx_lane_reg/CLK] -min 0 [get_ports phy_tx_lane0]
set_output_delay -clock clk_core -reference_pin [get_pins u_module1/tx_lane_reg/CLK] -max 400 [get_ports phy_tx_lane1]
set_output_delay -clock clk_core -reference_pin [get_pins u_module1/tx_lane_reg/CLK] -min 0 [get_ports phy_tx_lane1]
set_load 5 [all_outputs]
