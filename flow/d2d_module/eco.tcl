source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/report_stage.tcl
source $flow_dir/common/clock.tcl

# START
# The released routed database, read with both corners, and the patch written from the resynthesized netlist
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [corner_liberty $corner] { read_liberty -corner $corner $lib }
  foreach master $macro_masters { read_liberty -corner $corner [macro_liberty $master] }
}
read_db $::env(ECO_START)
load_constraints_after_tree $::env(SDC) global_routing
report_corners eco_start

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Names in the patch carry no escapes
set net_of [dict create]
foreach net [$block getNets] { dict set net_of [string map {\\ {}} [$net getName]] $net }
set inst_of [dict create]
foreach inst [$block getInsts] { dict set inst_of [string map {\\ {}} [$inst getName]] $inst }

set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getMaster]]
}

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

# EDIT PROCEDURES
set new_cells {}
set touched_nets [dict create]
set swept_nets {}

proc eco_net {kind name} {
  if {![dict exists $::net_of $name]} { error "ECO: no net $name ($kind)" }
  return [dict get $::net_of $name]
}

proc eco_inst {name} {
  if {![dict exists $::inst_of $name]} { error "ECO: no cell $name" }
  return [dict get $::inst_of $name]
}

proc eco_make_net {name} {
  if {[dict exists $::net_of $name]} { error "ECO: net $name exists" }
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  dict set ::net_of $name $net
}

proc eco_make_cell {name master_name} {
  set master [$::db findMaster $master_name]
  if {$master == "NULL"} { error "ECO: no master $master_name" }
  set inst [odb::dbInst_create $::block $master $name]
  dict set ::inst_of $name $inst
  lappend ::new_cells $inst
}

proc eco_connect {inst_name pin kind net_name} {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  if {$iterm == "NULL"} { error "ECO: no pin $inst_name/$pin" }
  set net [eco_net $kind $net_name]
  $iterm connect $net
  dict set ::touched_nets [$net getName] $net
}

proc eco_reconnect {inst_name pin old_name kind net_name} {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  if {$old == "NULL" || [string map {\\ {}} [$old getName]] ne $old_name} {
    error "ECO: $inst_name/$pin is not on $old_name"
  }
  $iterm disconnect
  dict set ::touched_nets [$old getName] $old
  set net [eco_net $kind $net_name]
  $iterm connect $net
  dict set ::touched_nets [$net getName] $net
}

proc eco_remove_cell {name} {
  set inst [eco_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    dict set ::touched_nets [$net getName] $net
    lappend ::swept_nets $net
  }
  odb::dbInst_destroy $inst
  dict unset ::inst_of $name
}

# PATCH
# Fill comes out first, so that the new cells find free sites. The router keeps its guides from here on.
remove_fillers
global_route -start_incremental
source $::env(ECO_PATCH)

set removed_nets 0
foreach net [lsort -unique $swept_nets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched_nets [$net getName]
    odb::dbNet_destroy $net
    incr removed_nets
  }
}
puts "ECO [llength $new_cells] cells added, $removed_nets nets removed with the swept cells"

# PLACEMENT OF THE NEW CELLS
# Each new cell starts at the centre of the cells that it connects to, new ones taken from the round before.
# Every start cell is locked, so that legalization moves the new cells alone.
proc connected_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {$owner == $inst || ![$owner isPlaced]} { continue }
      lassign [$owner getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} { return {} }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

foreach round {1 2 3} {
  foreach inst $new_cells {
    set centre [connected_centre $inst]
    if {![llength $centre]} { continue }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
}
foreach inst $new_cells {
  if {![$inst isPlaced]} { error "ECO: [$inst getName] connects to no placed cell" }
}

set locked {}
foreach inst [$block getInsts] {
  if {$inst in $new_cells} { continue }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# REPAIR OF THE PATCH
# The resynthesized logic is mapped without the layout's loads, so slew, setup and hold are repaired on the
# new cells alone: every start cell is held, and new buffers go on free sites as above.
set held [lmap name [dict keys $start_places] { $block findInst $name }]
set held [lsearch -all -inline -not -exact $held NULL]
foreach inst $held { $inst setDoNotTouch 1 }
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
foreach inst $held { $inst setDoNotTouch 0 }

set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]]} { lappend new_cells $inst }
}
set locked {}
foreach inst $held {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
report_corners eco_repaired

set moved 0
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst == "NULL"} { continue }
  if {[list {*}[$inst getLocation] [$inst getOrient] [$inst getMaster]] ne $place} { incr moved }
}
set farthest 0.0
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  set centre [connected_centre $inst]
  set distance [expr {(abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])) / double($dbu)}]
  set farthest [expr {max($farthest, $distance)}]
  puts [format "ECO placed %s %s at %.3f %.3f, %.2f um from its connections' centre" [$inst getName] \
    [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $distance]
}
puts [format "ECO start cells moved or resized %d, new cells at most %.2f um from their connections' centre" $moved $farthest]
if {$moved} { error "ECO: $moved start cells moved" }

# GLOBAL ROUTE OF THE TOUCHED NETS
# Their old wires go, so that the router takes them again in full.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set name [$net getName]
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
    dict set touched_nets $name $net
  }
}
set rerouted 0
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "ECO nets to route $rerouted: [lsort [dict keys $touched_nets]]"
global_route -end_incremental
load_constraints_after_tree $::env(SDC) global_routing
report_corners eco_global_route

# DETAILED ROUTE
detailed_route -output_drc $out_dir/reports/eco_route_drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
set antenna_count [check_antennas -report_file $out_dir/reports/eco_antenna.rpt]
puts "ANTENNA eco detailed route $antenna_count nets"
save_stage 5_route

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage 6_final
