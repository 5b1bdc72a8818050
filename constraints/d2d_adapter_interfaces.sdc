# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The holding-queue SRAMs have a typical view only, so they get 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk_core]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# PHY
set phy_inputs [get_ports -filter "direction == input" phy*]
set phy_outputs [get_ports -filter "direction == output" phy*]
set_input_delay {*}$outside -max 400 $phy_inputs
set_input_delay {*}$outside -min 0 $phy_inputs
set_output_delay {*}$outside -max 400 $phy_outputs
set_output_delay {*}$outside -min 0 $phy_outputs

# FABRIC
# fab<m>_rx_* and fab<m>_rx_ready pass through the top unregistered, from and to the partition's output register
set fabric_inputs [get_ports -filter "direction == input" fab*]
set fabric_outputs [get_ports -filter "direction == output" fab*]
set_input_delay {*}$outside -max 500 $fabric_inputs
set_input_delay {*}$outside -min 0 $fabric_inputs
set_output_delay {*}$outside -max 500 $fabric_outputs
set_output_delay {*}$outside -min 0 $fabric_outputs

# AHB
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$outside -max 550 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max 550 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

# RESET
set_input_delay {*}$outside -max 500 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# SCAN AND TEST
# These are static in mission mode and shift at 100 MHz, so the control pins' budget is ample here
set_input_delay {*}$outside -max 500 [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
