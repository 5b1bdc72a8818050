# CLOCK
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# TEST CONTROLS
# Scan shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode holds every clock gate open during shift.
set_case_analysis 1 [get_ports test_mode]

# PORTS
source [file join [file dirname [info script]] .. .. .. constraints d2d_module_interfaces.sdc]

# SCAN PORTS
# The top's lock-up latches at the level crossings pass their bit on the falling edge, at half the period:
# the one ahead of each scan input sends it, with the wire after it, and the one after each scan output
# takes it from there on.
set_input_delay {*}$outside -max 7000 [get_ports scan_in*]
set_output_delay {*}$outside -max 6000 [get_ports scan_out*]
