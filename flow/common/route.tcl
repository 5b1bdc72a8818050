source $flow_dir/common/report_stage.tcl
source $flow_dir/common/clock.tcl

load_stage_corners 4_cts {SS FF}
load_constraints_after_tree $::env(SDC)

# GLOBAL ROUTE
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $routing_adjustment
global_route -congestion_iterations 50 -congestion_report_file $out_dir/reports/5_1_congestion.rpt
load_constraints_after_tree $::env(SDC) global_routing
estimate_parasitics -global_routing
report_corners 5_1_global_route

# REPAIR ON GLOBAL ROUTES
# Held cells stay where the earlier stages put them: repair on global routes
# moved a held fabric port buffer of the top from its pin 80 um into the
# spine and put new buffers on the port's net, which cost the rx_ready port
# path 22 ps. They are fixed while repair runs and free again for the
# legalizer after.
set held_in_place {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch] && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held_in_place $inst
  }
}
puts "HELD [llength $held_in_place] held cells fixed during repair"
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
foreach inst $held_in_place { $inst setPlacementStatus PLACED }
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
save_stage 5_1_global_route
report_corners 5_1_repaired

# ANTENNAS
set antenna_count [check_antennas -report_file $out_dir/reports/5_1_antenna.rpt]
puts "ANTENNA global route $antenna_count nets"

# DETAILED ROUTE
detailed_route -output_drc $out_dir/reports/5_2_route_drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
set antenna_count [check_antennas -report_file $out_dir/reports/5_2_antenna.rpt]
puts "ANTENNA detailed route $antenna_count nets"
save_stage 5_route

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage 6_final
