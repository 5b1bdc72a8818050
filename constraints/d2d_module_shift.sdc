# CLOCK
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# TEST CONTROLS
# Every scan flop takes its scan input: SE is held at 1 on the flops themselves, not at scan_en. scan_en also
# drives the test enable of every clock gate, and the timer passes no clock edge through a gate whose test
# enable is held at 1, so holding the port would leave every register behind a gate untimed. Left free, each
# gate passes the clock as it does in shift. The flops are found by their master, because the scan step
# swaps them in after synthesis. test_mode is read by nothing in the partition and needs no value.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]

# PORTS
source [file join [file dirname [info script]] d2d_module_interfaces.sdc]

# SCAN PORTS
# The top's lock-up latches at the level crossings pass their bit on the falling edge, at half the period:
# the one ahead of each scan input sends it, with the wire after it, and the one after each scan output
# takes it from there on.
set_input_delay {*}$outside -max 7000 [get_ports scan_in*]
set_output_delay {*}$outside -max 6000 [get_ports scan_out*]
# scan_en, free here, takes the same budget as the scan inputs. The top drives it from its own port through
# buffers only, far inside 7 ns, and 3 ns is far more than the partition's scan_en tree takes to the gates.
set_input_delay {*}$outside -max 7000 [get_ports scan_en]
