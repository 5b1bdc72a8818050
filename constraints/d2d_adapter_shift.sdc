# CLOCK
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# TEST CONTROLS
# Every scan flop takes its scan input: SE is held at 1 on the flops themselves, the partitions' included,
# and scan_en and test_mode stay free. The inferred clock gates take scan_en as their test enable and the
# partitions' root gates take test_mode or scan_en, and the timer passes no clock edge through a gate whose
# test enable is held at 1, so holding either port would leave the partitions, the lock-up latches and
# every top register behind a gate untimed. Left free, each gate passes the clock as it does in shift. The
# flops are found by their master, because the scan step swaps them in after synthesis.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]

# PORTS
source [file join [file dirname [info script]] d2d_adapter_interfaces.sdc]
