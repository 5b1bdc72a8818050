# Synthesis and layout read the mission clock with scan_en and test_mode left free, so that they see the
# chains and the scan_en tree and repair hold on them. A shift mode of their own can't serve, because the
# timer passes no clock edge through a clock gate whose test enable is held at 1.

# CLOCK
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# PORTS
source [file join [file dirname [info script]] d2d_module_interfaces.sdc]

# SCAN PORTS
# Ten cycles on paths from the scan ports and to scan_out, with hold kept at the launch edge. These ports
# move only in shift, whose clock is 10 ns, and scan_en and test_mode are held at 0 in mission mode (case
# analysis in the func constraints). The shift constraints time the same paths at 10 ns in sign-off.
set_multicycle_path -setup 10 -from [get_ports {scan_in* scan_en test_mode}]
set_multicycle_path -hold 9 -from [get_ports {scan_in* scan_en test_mode}]
set_multicycle_path -setup 10 -to [get_ports scan_out*]
set_multicycle_path -hold 9 -to [get_ports scan_out*]
