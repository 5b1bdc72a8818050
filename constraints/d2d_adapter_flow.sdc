# Synthesis and layout read the mission clock with scan_en and test_mode left free, so that they time the
# shift paths and the scan_en tree at the shorter period and repair hold on the chains. A shift mode of their
# own can't serve, because the timer passes no clock edge through a clock gate whose test enable is held at 1.

# CLOCK
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# PORTS
source [file join [file dirname [info script]] d2d_adapter_interfaces.sdc]
