# Synthesis and layout read the mission clock with scan_en and test_mode left free, so that they see the
# chains and the scan_en tree and repair hold on them. A shift mode of their own can't serve, because the
# timer passes no clock edge through a clock gate whose test enable is held at 1.

# CLOCK
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# PORTS
source [file join [file dirname [info script]] d2d_adapter_interfaces.sdc]

# SCAN PORTS
# Ten cycles on paths from the scan ports and to scan_out, with hold kept at the launch edge. These ports
# move only in shift, whose clock is 10 ns, and scan_en and test_mode are held at 0 in mission mode (case
# analysis in the func constraints). The shift constraints time the same paths at 10 ns in sign-off. At one
# cycle the path from u_module3 to scan_out, across the die, was the worst end and held back the repair of
# every mission path.
set_multicycle_path -setup 10 -from [get_ports {scan_in* scan_en test_mode}]
set_multicycle_path -hold 9 -from [get_ports {scan_in* scan_en test_mode}]
set_multicycle_path -setup 10 -to [get_ports scan_out*]
set_multicycle_path -hold 9 -to [get_ports scan_out*]

# LOCK-UP LATCHES
# The latch ahead of each partition's scan_in passes data only in shift, like the scan ports above, and
# scan_en is 0 in mission mode. Its path into the partition starts on the latch's falling edge, and at one
# cycle it held back the repair of every mission path, so it gets the same ten cycles as the scan ports.
set_multicycle_path -setup 10 -to [get_pins u_module*/scan_in*]
set_multicycle_path -hold 9 -to [get_pins u_module*/scan_in*]
# Setup into the latches is left untimed for the same reason as in the func constraints (the latch only
# feeds a partition's scan_in). Hold stays timed, because this one file serves both modes and the layout
# must still repair hold into the latches for shift. Shift sign-off times setup on these paths at 10 ns.
set_false_path -setup -to [get_pins scan_lockup_*/D]

# HOLD MARGIN AT THE PARTITION'S REGISTER OUTPUTS AND SIDEBAND INPUTS
# The partition's budget for its reg_* outputs leaves the top no hold margin at the pin: flat timing judges
# the top's share against the copy's mean clock, and each register stage captures up to 30 ps after it, so
# the reg_rdata groups of two copies came out 4 to 9 ps short at FF while the flow, which reads the
# partition's own output timing, saw 35 ps. The sideband inputs into the sideband engines' first flops
# read 2.2 ps short in flat timing for the same reason (their capture clock is about 50 ps after the
# input's reference). The layout repairs hold on these captures against 40 ps more uncertainty; their
# setup slack is over 100 ps.
set_clock_uncertainty -hold 50 [get_pins {u_slice*.u_reg_stage.bus_rdata*/CLK u_slice*.u_reg_stage.bus_ack*/CLK u_slice*.u_sb_engine.rx_data*/CLK}]
