# CLOCK
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# TEST CONTROLS
# Scan shift is off in mission mode.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in mission mode, so the clock gates follow their functional enables.
set_case_analysis 0 [get_ports test_mode]

# PORTS
source [file join [file dirname [info script]] d2d_module_interfaces.sdc]
