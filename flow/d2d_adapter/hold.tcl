source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/report_stage.tcl
source $flow_dir/common/clock.tcl

# HOLD AT FF ALONE
# The route stage repairs hold with SS and FF in one session, where the top's fabric inputs read up to 70 ps
# shorter at FF than in a session of FF alone, so that stage keeps setup slack and may leave a few ends
# short. This stage repairs those ends on the routed database in a session of FF alone, with the
# extraction of the routed wires, and routes the new cells incrementally.
# The extraction is written and read back: an extraction in the session alone leaves the timer on the
# placement estimates (the routed top's reset path read -184.6 ps at SS so, and -6.6 ps from the file).
load_stage 6_final FF
load_constraints_after_tree $::env(SDC)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_1_hold_start.spef
read_spef $out_dir/6_1_hold_start.spef
load_constraints_after_tree $::env(SDC) none
set start_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "HOLD start at FF alone %.1f ps" $start_hold]

set block [ord::get_db_block]
set start_cells [dict create]
foreach inst [$block getInsts] { dict set start_cells [$inst getName] 1 }

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  return [lsort $pins]
}
set start_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  dict set start_pins [$net getName] [net_pins $net]
}

# REPAIR
# Start cells are held in place, and new cells go on free sites after the fill comes out.
# PORT BUDGET PATHS HELD
# A partition's rx_lane and flit_out_ready inputs come through the top from a PHY or fabric pin without a
# register, and their setup budgets at SS leave little: a hold cell on such a path, which a session of FF
# alone can't weigh against SS, put flit_out_ready of u_module1 13.6 ps and rx_lane of u_module0 5.6 ps
# over their budgets in flat timing. The nets of those paths, from the partition pin back to the port or a
# register, are held while hold is repaired; flat timing checks their hold budgets (port_budget, FF).
proc budget_path_nets {net depth} {
  set nets [list $net]
  if {$depth == 0} { return $nets }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} { continue }
    foreach input [$inst getITerms] {
      if {![$input isInputSignal]} { continue }
      set source [$input getNet]
      if {$source ne "NULL"} { lappend nets {*}[budget_path_nets $source [expr {$depth - 1}]] }
    }
  }
  return $nets
}
set held_nets [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match rx_lane* $pin] && $pin ne "flit_out_ready"} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    foreach path_net [budget_path_nets $net 4] {
      if {![$path_net isDoNotTouch]} { dict set held_nets [$path_net getName] $path_net }
    }
  }
}
dict for {name net} $held_nets { $net setDoNotTouch 1 }
puts "HOLD port budget nets held [dict size $held_nets]"

remove_fillers
global_route -start_incremental
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin
dict for {name net} $held_nets { $net setDoNotTouch 0 }

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} { incr added }
}

# ROUTE
# Every net whose pins changed loses its wires, so that the router takes it again in full.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set name [$net getName]
  if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} { continue }
  set wire [$net getWire]
  if {$wire != "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
puts "HOLD cells added $added, nets rerouted $rerouted"
global_route -end_incremental
detailed_route -output_drc $out_dir/reports/6_1_hold_drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
set antenna_count [check_antennas -report_file $out_dir/reports/6_1_hold_antenna.rpt]
puts "ANTENNA hold repair $antenna_count nets"

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage 6_final

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_1_hold_end.spef
read_spef $out_dir/6_1_hold_end.spef
load_constraints_after_tree $::env(SDC) none
puts [format "HOLD end at FF alone %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
