# CLOCK
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# TEST CONTROLS
# Scan shift is off in mission mode.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in mission mode, so the clock gates follow their functional enables.
set_case_analysis 0 [get_ports test_mode]

# SCAN PATHS IN MISSION MODE
# With scan_en held at 0 above, every scan flop takes D (SDFH: Q follows SI only while SE is 1), so a value
# reaching an SI pin or a partition's scan_in pin is never captured in this mode. These paths move data only
# in shift, and the shift mode times every one of them at 10 ns. The scan outputs need no exception: the
# flow gates each with scan_en, so they are constant here.
set_false_path -to [get_pins */SI]
set_false_path -through [get_pins u_module*/scan_in*]

# LOCK-UP LATCHES
# The path into each lock-up latch ahead of a partition's scan_in is also a scan path only. The latch drives
# that scan_in and nothing else (make lockup-loads checks it on the layout netlist), and the partition never
# captures scan_in with scan_en at 0. Timed here, the path is a half-cycle path against the latch's opening
# edge. The shift mode keeps timing it.
set_false_path -to [get_pins scan_lockup_*/D]

# PORTS
source [file join [file dirname [info script]] d2d_adapter_interfaces.sdc]
