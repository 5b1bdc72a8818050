source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/clock.tcl
source $flow_dir/common/pins.tcl
source $flow_dir/common/report_stage.tcl

load_stage_corners 3_place {SS FF}
load_constraints $::env(SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# PORT BUFFERS
# A cell at every switching port, so that the port's load and the logic
# behind it are apart. The clock port is left to the tree.
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# The nets held since the floorplan get their port buffers here, in place (see PORT BUFFERS IN PLACE)
set held_ports {}
foreach pattern {phy*_rx_lane* phy*_tx_lane* phy*_park fab*_rx_data* fab*_rx_valid fab*_rx_ready} {
  set held_ports [concat $held_ports [port_names $pattern]]
}
foreach name $held_ports { [[$block findBTerm $name] getNet] setDoNotTouch 0 }
set gates [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] && [[$inst getMaster] getName] eq $handshake_gate ? $inst : [continue]}}]
foreach gate $gates { $gate setDoNotTouch 0 }
buffer_ports -inputs -outputs
foreach gate $gates { $gate setDoNotTouch 1 }

# PORT BUFFERS IN PLACE
# Sign-off wants a buffer at every port that switches. A held port's buffer
# stands next to its pin, in the band of rows along the south edge for the
# PHY pins and in the rows of the north margin for the fabric pins. The net
# between the buffer and the partition (or the handshake gate) is the
# straight wire across the spine or over the partition, and stays held, so
# that the pin's own driver sees only a stub and no repair buffer lands
# beside an SRAM.
set port_master [[ord::get_db] findMaster $lane_buffer]
set row_low ""
set row_high ""
foreach row [$block getRows] {
  set y [[$row getBBox] yMin]
  if {$row_low == "" || $y < $row_low} { set row_low $y }
  if {$row_high == "" || $y > $row_high} { set row_high $y }
}
set band_y [expr {$row_low + round($lane_band / 2 * $dbu)}]
set placed 0
foreach name $held_ports {
  set bterm [$block findBTerm $name]
  set port_net [$bterm getNet]
  set cells {}
  foreach iterm [$port_net getITerms] { lappend cells [$iterm getInst] }
  if {[llength $cells] != 1} { error "$name meets [llength $cells] cells after port buffering" }
  set buffer [lindex $cells 0]
  if {![string match BUF* [[$buffer getMaster] getName]]} { error "$name has no port buffer" }
  $buffer swapMaster $port_master
  set box [$bterm getBBox]
  set y [expr {[string match phy* $name] ? $band_y : $row_high}]
  $buffer setLocation [expr {([$box xMin] + [$box xMax] - [$port_master getWidth]) / 2}] $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net != $port_net} { $net setDoNotTouch 1 }
    }
  }
  incr placed
}
puts "PORTS $placed held ports with a $lane_buffer next to their pins"

# READY OUTPUTS
# Each fab<m>_tx_ready comes from a register of the holding queue in the spine
# and leaves on the north edge, about 80 um up over the partition. Its port
# buffer stands next to the pin in the north margin as well, held in place,
# but the wire up to it is left to repair: without the buffer at the pin,
# repair built fab0_tx_ready as a chain of eight BUFx2 cells and missed by
# 10.7 ps at the final stage.
set ready_placed 0
foreach name [port_names fab*_tx_ready] {
  set bterm [$block findBTerm $name]
  set cells {}
  foreach iterm [[$bterm getNet] getITerms] { lappend cells [$iterm getInst] }
  if {[llength $cells] != 1} { error "$name meets [llength $cells] cells after port buffering" }
  set buffer [lindex $cells 0]
  if {![string match BUF* [[$buffer getMaster] getName]]} { error "$name has no port buffer" }
  $buffer swapMaster $port_master
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax] - [$port_master getWidth]) / 2}] $row_high
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr ready_placed
}
puts "PORTS $ready_placed ready outputs with a $lane_buffer next to their pins"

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
set spine_limit [[[lindex $partitions 0] getBBox] yMin]
foreach row [$block getRows] {
  set top [[$row getBBox] yMax]
  if {$top <= $spine_limit} { set row_top [expr {max($row_top, $top)}] }
}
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
set trunk_nets [list $trunk_net]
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
# ROOT GATE NETS
# Each root gate stands under its partition's clock pin, and drives the pin and
# the lock-up latches into the next partition's chains, these through a buffer
# of their own beside them. The builder had put a buffer on the whole net of
# u_module0, whose latches stand beside u_module1, and made its pin 18 ps late.
set branch_master [[ord::get_db] findMaster $clock_branch_buffer]
foreach gate $root_gates partition $partitions module {0 1 2 3} {
  set net ""
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
  }
  set others {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] != $partition} { lappend others $iterm }
  }
  set box [[$partition findITerm clk_core] getBBox]
  set width [[$gate getMaster] getWidth]
  $gate setLocation [expr {([$box xMin] + [$box xMax] - $width) / 2}] [expr {$trunk_y - round($root_gate_rows * 0.27 * $dbu)}]
  $gate setPlacementStatus PLACED
  if {[llength $others]} {
    set branch [odb::dbInst_create $block $branch_master root_branch_$module]
    set branch_net [odb::dbNet_create $block root_branch_${module}_net]
    $branch_net setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach iterm $others {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $branch_net
    }
    foreach iterm [$branch getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $net }
      if {[$iterm isOutputSignal]} { $iterm connect $branch_net }
    }
    $branch setLocation [expr {$sum_x / [llength $others]}] [expr {$sum_y / [llength $others]}]
    $branch setPlacementStatus PLACED
    puts "ROOT u_module$module: [llength $others] other loads behind root_branch_$module"
  }
}
global_connect
set held [concat [list $port_net] $trunk_nets]
foreach net $held { $net setDoNotTouch 1 }
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$::env(CTS_ARGS)
attach_clock_pins $detached
# The port net stays held: with rows in the north margin, repair would put a
# buffer beside the clock pin and rebuild the trunk's first stage.
foreach net $held { if {$net != $port_net} { $net setDoNotTouch 0 } }

# TRUNK WIRES
# Double width and spacing on the trunk, which the router lays on M6 and M7.
# Its wires take about 70 ps of the 220 ps from the clock pin to the root
# gates, and the rule took 3 to 10 ps off three of the four.
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
foreach net [concat [list $port_net] $trunk_nets $tap_nets] { assign_ndr -ndr clock_trunk -net [$net getName] }

# REPAIR
load_constraints_after_tree $::env(SDC)
estimate_parasitics -placement
report_corners 4_1_tree
write_clock_latency $out_dir/reports/4_1_tree.latency {SS FF}
write_level_latency $out_dir/reports/4_1_tree.levels {SS FF}

repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin

# LEGAL PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

save_stage 4_cts
report_corners 4_cts
write_clock_latency $out_dir/reports/4_cts.latency {SS FF}
write_level_latency $out_dir/reports/4_cts.levels {SS FF}
