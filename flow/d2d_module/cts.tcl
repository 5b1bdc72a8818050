source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/clock.tcl
source $flow_dir/common/report_stage.tcl

load_stage_corners 3_place {SS FF}
load_constraints $::env(SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# PORT BUFFERS
# A cell at every switching port, so that the port's load and the logic
# behind it are apart. The clock port is left to the tree.
buffer_ports -inputs -outputs

# RETRY SRAM CLOCKS
set detached [detach_clock_pins $sram_master]

# TREE
# One tree from clk_core in the middle of the south edge to every register
# and clock gate. Skew is bounded, so the tree spends none of it on timing.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$::env(CTS_ARGS)
attach_clock_pins $detached

# ROOT DELAY
# Routed, the tree alone reaches about 217 ps at SS. A buffer at the root
# brings it to about 240 ps, near the written latency of 250 ps against
# which the top's tree was budgeted. Two such buffers gave 270.
set clock_port [[ord::get_db_block] findBTerm clk_core]
set port_box [$clock_port getBBox]
set dbu [[ord::get_db_block] getDefUnits]
set root_x [expr {double([$port_box xMin] + [$port_box xMax]) / 2 / $dbu}]
set root_y [expr {double([$port_box yMax]) / $dbu + 2.0}]
foreach cell $clock_delay_buffers {
  insert_buffer -net [get_nets clk_core] -buffer_cell $cell -buffer_name clock_root_delay \
    -location [list $root_x $root_y]
}

# REPAIR
# The port budgets count from the mean arrival at the registers, so the SDC
# is read again now that the tree stands.
load_constraints_after_tree $::env(SDC)
estimate_parasitics -placement
report_corners 4_1_tree
write_clock_latency $out_dir/reports/4_1_tree.latency {SS FF}

repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin

# LEGAL PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

save_stage 4_cts
report_corners 4_cts
write_clock_latency $out_dir/reports/4_cts.latency {SS FF}
