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

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc microns {value} { return [expr {double($value) / $::dbu}] }

# QUEUE SRAM CLOCKS
set detached [detach_clock_pins $sram_master]

# PARTITIONS AND THEIR ROOT GATES
# Root gate m is the clock gate whose output reaches u_module m.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == $partition_master} { lappend partitions [list [$inst getName] $inst] }
}
set partitions [lmap item [lsort -dictionary -index 0 $partitions] {lindex $item 1}]
if {[llength $partitions] != 4} { error "expected four $partition_master, found [llength $partitions]" }

set tap_x {}
set root_gates {}
foreach partition $partitions {
  set pin [$partition findITerm clk_core]
  set box [$pin getBBox]
  lappend tap_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set gate ""
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} { set gate [$iterm getInst] }
  }
  if {$gate == ""} { error "no root clock gate drives [$partition getName]/clk_core" }
  lappend root_gates $gate
}

# ROOT GATES
# Each root gate drives a partition's whole tree through one pin. At the size synthesis gave (x1) its slow
# edge added 18 to 35 ps to the partition's latency in flat timing against the partition's own run, which
# is driven by a buffer; the x4 gate gives the partition the edge its written latency assumes.
set root_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
foreach gate $root_gates {
  $gate swapMaster $root_gate_master
}

# TRUNK
# The clock enters at the north centre and runs down the middle channel,
# which has no rows, to the first buffer at the top of the spine. From there
# an H along the spine reaches four taps, one under each partition's clock
# pin, with a buffer about every 112 um, so that every tap sees the same
# four buffers and about 336 um of wire.
set row_top 0
foreach row [$block getRows] { set row_top [expr {max($row_top, [[$row getBBox] yMax])}] }
set trunk_y [expr {$row_top - round($trunk_row_offset * $dbu)}]
set clock_port [$block findBTerm clk_core]
set port_net [$clock_port getNet]
set port_box [$clock_port getBBox]
set centre_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]

proc clock_buffer {name x y input} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::trunk_buffer]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $input }
    if {[$iterm isOutputSignal]} { $iterm connect $net }
  }
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {$x - $width / 2}] $y
  $inst setPlacementStatus PLACED
  puts [format "TRUNK %s at %.2f %.2f" $name [microns $x] [microns $y]]
  return $net
}

# Sinks are taken off the port net first, so that it drives the trunk alone
set sinks {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} { lappend sinks $iterm }
}
foreach iterm $sinks { $iterm disconnect }

set trunk_net [clock_buffer clock_trunk $centre_x $trunk_y $port_net]
set trunk_nets {}
set tap_nets {}
foreach side {west east} pair {{0 1} {2 3}} {
  set branch_x [expr {([lindex $tap_x [lindex $pair 0]] + [lindex $tap_x [lindex $pair 1]]) / 2}]
  set repeater_net [clock_buffer clock_spine_${side}_repeater [expr {($centre_x + $branch_x) / 2}] $trunk_y $trunk_net]
  set branch_net [clock_buffer clock_spine_$side $branch_x $trunk_y $repeater_net]
  lappend trunk_nets $repeater_net $branch_net
  foreach module $pair {
    lappend tap_nets [clock_buffer clock_tap_$module [lindex $tap_x $module] $trunk_y $branch_net]
  }
}

# TAP SINKS
# Root gate m goes on tap m. Every other sink goes on the tap nearest to it
# along the spine, which puts each slice's registers and gates on the tap of
# its own module.
set per_tap [lrepeat 4 0]
foreach iterm $sinks {
  set inst [$iterm getInst]
  set module [lsearch $root_gates $inst]
  if {$module < 0} {
    lassign [$inst getLocation] x y
    set module 0
    set best -1
    foreach tap $tap_x index {0 1 2 3} {
      if {$best < 0 || abs($tap - $x) < $best} { set best [expr {abs($tap - $x)}]; set module $index }
    }
  }
  $iterm connect [lindex $tap_nets $module]
  lset per_tap $module [expr {[lindex $per_tap $module] + 1}]
}
puts "TRUNK sinks per tap: $per_tap"

# TAP TREES
# The tree is built below the taps from the clock source, so that the gated
# branches and the partitions' own insertion are balanced against the top's
# registers. Built on the tap nets alone, the gated nets were left apart and
# 400 ps of skew remained. The trunk's nets are held, or the tree builder
# buffers them again and the partitions' clock pins come 45 ps later.
foreach net [concat [list $port_net $trunk_net] $trunk_nets] { $net setDoNotTouch 1 }
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$::env(CTS_ARGS)
attach_clock_pins $detached
foreach net [concat [list $port_net $trunk_net] $trunk_nets] { $net setDoNotTouch 0 }

# REPAIR
load_constraints_after_tree $::env(SDC)
estimate_parasitics -placement
report_corners 4_1_tree
write_clock_latency $out_dir/reports/4_1_tree.latency {SS FF}
write_level_latency $out_dir/reports/4_1_tree.levels {SS FF}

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
write_level_latency $out_dir/reports/4_cts.levels {SS FF}
