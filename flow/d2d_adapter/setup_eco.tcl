source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/report_stage.tcl
source $flow_dir/common/clock.tcl

# SETUP AT SS ALONE ON THE ROUTED TOP
# A scripted ECO on the routed database, after the route stage and the hold stage. It reads the
# extraction of the routed wires in a session of SS alone, gives the chip reset copies the clock delay that
# their long data paths need, repairs the remaining ends under the margin, and routes the new cells
# incrementally. The margin is that of the flat timing: there the port budgets take the mean clock arrival
# of every register, the partitions' own included, which is about 18 ps later at SS than the mean that the
# partitions' views give, so a path from a top input port reads that much shorter (see eco_setup_margin).
# The extraction is written and read back: read from a file, it is what the timer uses.
load_stage 6_final SS
load_constraints_after_tree $::env(SDC)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_0_setup_start.spef
read_spef $out_dir/6_0_setup_start.spef
load_constraints_after_tree $::env(SDC) none
set start_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "SETUP_ECO start at SS alone %.1f ps" $start_setup]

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

remove_fillers
global_route -start_incremental

# CLOCK DELAY AT THE CHIP RESET COPIES
# Each slice's chip reset copy is loaded from core_rst_n at the west pin, up to 780 um away, and drives
# only its slice's handshake gates and queue, close by. Where its data path is under the margin, buffers
# go on its clock pin, one at a time, while the paths that it launches keep eco_skew_floor.
proc cell_pin {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} { return $pin }
  }
  return ""
}
proc pin_slack {pin kind} {
  set slack [get_property $pin slack_$kind]
  if {$slack eq "" || $slack eq "INF"} { return 1e6 }
  return $slack
}
set skew_buffers {}
set dbu [$block getDefUnits]
foreach cell [get_cells u_reset_pipe.slice_chip_reset*] {
  set name [get_full_name $cell]
  set odb_inst [sta::sta_to_db_inst $cell]
  set d_pin [cell_pin $cell D]
  set q_pin [cell_pin $cell QN]
  if {$q_pin eq ""} { set q_pin [cell_pin $cell Q] }
  set ck_pin [cell_pin $cell CLK]
  if {$d_pin eq "" || $q_pin eq "" || $ck_pin eq ""} { error "SETUP_ECO $name: no D, Q or CLK pin" }
  set d_slack [pin_slack $d_pin max]
  set q_slack [pin_slack $q_pin max]
  set count 0
  while {$d_slack < $eco_setup_margin && $count < $eco_skew_max_buffers} {
    lassign [$odb_inst getLocation] x y
    set buffer_name skew_chip_reset_[regsub -all {[^0-9]} [lindex [split $name {[]}] 1] {}]_$count
    set buffer [insert_buffer -buffer_cell $clock_branch_buffer -load_pins $ck_pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $buffer_name -net_name $buffer_name]
    set new_d [pin_slack $d_pin max]
    set new_q [pin_slack $q_pin max]
    if {$new_q < $eco_skew_floor} {
      # The launched paths would fall under the floor: this buffer comes out again.
      remove_buffers [get_full_name $buffer]
      break
    }
    lappend skew_buffers [get_full_name $buffer]
    incr count
    set d_slack $new_d
    set q_slack $new_q
  }
  puts [format "SETUP_ECO %s clock buffers %d, data slack %.1f ps, launched slack %.1f ps" $name $count $d_slack $q_slack]
}
foreach name $skew_buffers {
  set inst [$block findInst $name]
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { $net setSigType CLOCK }
  }
}

# REPAIR
# The hold stage's cells stay: a session of SS alone can't see hold at FF.
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -skip_buffer_removal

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
puts "SETUP_ECO cells added $added, nets rerouted $rerouted"
global_route -end_incremental
detailed_route -output_drc $out_dir/reports/6_0_setup_drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
set antenna_count [check_antennas -report_file $out_dir/reports/6_0_setup_antenna.rpt]
puts "ANTENNA setup repair $antenna_count nets"

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# CHIP RESET REGIONS DISSOLVED
# The chip reset copies' regions served their placement. They stand inside the slice control regions, and
# a placement check of the written layout that reads nested regions fails the copies and the repair cells
# within their boxes (12 cells in the layout of 0875648). The final database keeps the cells where they
# are and drops those four regions, so every other cell stays in the region of its group.
set dissolved 0
foreach region [$block getRegions] {
  if {![string match slice_chip_reset_* [$region getName]]} { continue }
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] { $group removeInst $inst }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  incr dissolved
}
puts "SETUP_ECO chip reset regions dissolved $dissolved"
check_placement -verbose

# NETS NAMED LIKE A CELL
# A net that bears the name of a cell (the handshake gates' inner nets, handshake_open_<kind>_<m>, like
# their gates) loses its parasitics in a reading of the written layout's extraction: sign-off found 8 such
# nets without parasitics in the layout of 0875648. The final database renames them; a rename made before
# placement would move the placement.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] == "NULL"} { continue }
  set new_name ${name}_net
  if {[$block findNet $new_name] != "NULL"} { error "SETUP_ECO: net $new_name exists" }
  $net rename $new_name
  incr renamed
}
puts "SETUP_ECO nets renamed from a cell's name $renamed"
save_stage 6_final

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_0_setup_end.spef
read_spef $out_dir/6_0_setup_end.spef
load_constraints_after_tree $::env(SDC) none
puts [format "SETUP_ECO end at SS alone %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
report_checks -path_delay max -group_path_count 10 -format end
