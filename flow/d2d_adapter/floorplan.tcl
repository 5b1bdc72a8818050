source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/pins.tcl

load_liberty SS
load_netlist $::env(NETLIST)
load_constraints $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] == $master_name} { lappend found [list [$inst getName] $inst] }
  }
  return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}

# OUTLINE
# The partitions stand in a row above the spine, u_module0 at the west end.
set partitions [instances_of $partition_master]
if {[llength $partitions] != 4} { error "expected four $partition_master, found [llength $partitions]" }
set partition_cell [[lindex $partitions 0] getMaster]
set partition_width [expr {double([$partition_cell getWidth]) / $dbu}]
set partition_height [expr {double([$partition_cell getHeight]) / $dbu}]

set partition_x {}
set x [snap_up $edge_margin $placement_grid]
foreach partition $partitions {
  lappend partition_x $x
  set x [snap_up [expr {$x + $partition_width + $channel_width}] $placement_grid]
}
set partition_y [snap_up $spine_height 0.54]
set die_width [snap_up [expr {[lindex $partition_x end] + $partition_width + $edge_margin}] 0.054]
set die_height [snap_up [expr {$partition_y + $partition_height + $north_margin}] 0.27]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

# Standard cells stay in the spine and in the rows of the north margin,
# which hold the fabric pins' port buffers. The channels are too narrow for
# taps, so no rows are kept beside the partitions.
set rows_top [expr {round(($partition_y - $partition_halo) * $dbu)}]
set north_rows [expr {round(($partition_y + $partition_height + $partition_halo) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $rows_top && [$box yMin] < $north_rows} { odb::dbRow_destroy $row }
}

# The north rows are kept for the port buffers, which are put there by hand:
# a soft blockage keeps the placer's cells out, and legalizing may use them.
set core [$block getCoreArea]
set north_blockage [odb::dbBlockage_create $block [$core xMin] $north_rows [$core xMax] [$core yMax]]
$north_blockage setSoft

# PARTITIONS
set halo [expr {round($partition_halo * $dbu)}]
foreach partition $partitions x $partition_x {
  place_macro -macro_name [$partition getName] -location [list $x $partition_y] -orientation R0 -exact
  $partition setPlacementStatus FIRM
  odb::dbBox_create $partition $halo $halo $halo $halo
  puts [format "PARTITION %s at %.3f %.3f R0" [$partition getName] $x $partition_y]
}
for {set index 1} {$index < 4} {incr index} {
  set channel [expr {[lindex $partition_x $index] - [lindex $partition_x [expr {$index - 1}]] - $partition_width}]
  puts [format "CHANNEL %d %.3f um" $index $channel]
  if {$channel > 12.0} { error "channel $index is $channel um wide" }
}
puts [format "OUTLINE die %.3f x %.3f um, partitions %.3f x %.3f um" $die_width $die_height $partition_width $partition_height]

# QUEUE SRAMS
# Each holding-queue SRAM stands at the top of the spine under its partition,
# east of the partition's control pins, its pin edge (west) facing them. The
# lanes cross it on M5. Below it a band of rows runs along the whole south
# edge, where every RX lane gets its port buffer next to its PHY pin.
set srams [instances_of $sram_master]
if {[llength $srams] != 4} { error "expected four $sram_master, found [llength $srams]" }
set sram_height [expr {double([[[lindex $srams 0] getMaster] getHeight]) / $dbu}]
foreach sram $srams x $partition_x {
  set sram_x [snap_up [expr {$x + $partition_width / 2 + $sram_offset}] 0.054]
  set wanted_y [expr {$partition_y - $partition_halo - $sram_halo_y - $sram_height}]
  lassign [track_aligned [$sram getMaster] $wanted_y] direction sram_y
  if {$sram_y - $sram_halo_y < $core_margin + $lane_band} { error "no room for the lane band under $sram_master" }
  if {$direction != "HORIZONTAL"} { error "$sram_master pins are expected on a horizontal layer" }
  place_macro -macro_name [$sram getName] -location [list $sram_x $sram_y] -orientation R0 -exact
  $sram setPlacementStatus FIRM
  odb::dbBox_create $sram [expr {round($sram_halo_x * $dbu)}] [expr {round($sram_halo_y * $dbu)}] \
    [expr {round($sram_halo_x * $dbu)}] [expr {round($sram_halo_y * $dbu)}]
  puts [format "SRAM %s at %.3f %.3f R0" [$sram getName] $sram_x $sram_y]
}

# PARTITION PIN POSITIONS
proc pin_x {partition pin} {
  set mterm [[$partition getMaster] findMTerm $pin]
  if {$mterm == "NULL"} { error "[[$partition getMaster] getName] has no pin $pin" }
  set box [$mterm getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  return [expr {([[$partition getBBox] xMin] + ([$box xMin] + [$box xMax]) / 2.0) / $dbu}]
}

proc bus_bits {port_bus} {
  set bits {}
  foreach name [port_names "$port_bus\[*\]"] {
    regexp {\[(\d+)\]$} $name -> bit
    lappend bits $bit
  }
  return [lsort -integer $bits]
}

# PHY PINS
# Under each partition on the south edge, straight below the partition pin
# that the lane bit comes from or goes to.
foreach partition $partitions module {0 1 2 3} {
  foreach {bus inner} {tx_lane tx_lane rx_lane rx_lane} {
    foreach bit [bus_bits phy${module}_$bus] {
      place_edge_pin "phy${module}_$bus\[$bit\]" $phy_pin_layer south [pin_x $partition "$inner\[$bit\]"] $pin_depth
    }
  }
  foreach {bus inner} {sb_tx_data sb_tx_data sb_rx_data sb_rx_data} {
    foreach bit [bus_bits phy${module}_$bus] {
      place_edge_pin "phy${module}_$bus\[$bit\]" $phy_control_layer south [pin_x $partition "$inner\[$bit\]"] $pin_depth
    }
  }
  foreach {port inner} {sb_tx_valid sb_tx_valid sb_rx_valid sb_rx_valid park park} {
    place_edge_pin "phy${module}_$port" $phy_control_layer south [pin_x $partition $inner] $pin_depth
  }
}

# STRAIGHT NETS
# Each lane runs straight up from its PHY pin to the partition pin above it, one
# wire on M5 across the spine and over the queue SRAM, which blocks only M1 to
# M4. The nets are held from repair, since a repair buffer can't stand over the
# SRAM and a lane that detoured round it to one lost the spine's 80 ps share.
# The RX lanes get their port buffer beside the PHY pin after placement. The
# partition's RX flit stream and its park request leave it for a port of the
# top with no logic between, and are held the same way: the partition's port
# cell drives the wire, on M7 over the partition to the fabric pin or straight
# down to the PHY pin, where a buffer in the spine had cost up to 210 ps.
set straight_nets 0
foreach module {0 1 2 3} {
  set partition [lindex $partitions $module]
  set ports [concat [port_names "phy${module}_tx_lane\[*\]"] [port_names "phy${module}_rx_lane\[*\]"] \
    [port_names "fab${module}_rx_data\[*\]"] [port_names "phy${module}_park"]]
  foreach name $ports {
    set net [[$block findBTerm $name] getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || [[lindex $iterms 0] getInst] != $partition} {
      error "$name does not run straight to [$partition getName]"
    }
    $net setDoNotTouch 1
    incr straight_nets
  }
}
puts "STRAIGHT $straight_nets nets held unbuffered"

# FABRIC HANDSHAKE
# fab<m>_rx_valid and flit_out_ready each pass one gate of the top, which
# blocks the stream while the partition or the top is reset. Synthesis gives
# an AND3 of the stream signal and the two blocks. It is split into an AND2x6
# that takes the stream signal and drives the wire on its own, and an AND2 of
# the two registered blocks ahead of it: the AND3x4 left flit_out_valid 13 ps
# over its port budget, and repair buffers ahead of the gate and after it had
# taken about 70 ps of the 100 ps that the fabric wires have.
set gate_master [[ord::get_db] findMaster $handshake_gate]
set open_master [[ord::get_db] findMaster $handshake_open_gate]
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "[$net getName] has no driver in the top"
}
foreach module {0 1 2 3} {
  set partition [lindex $partitions $module]
  set valid_net [[$block findBTerm "fab${module}_rx_valid"] getNet]
  set ready_net [[$partition findITerm flit_out_ready] getNet]
  set stream_nets [list [[$partition findITerm flit_out_valid] getNet] [[$block findBTerm "fab${module}_rx_ready"] getNet]]
  foreach net [list $valid_net $ready_net] stream_net $stream_nets kind {valid ready} {
    set gate [driver_of $net]
    if {![string match AND3* [[$gate getMaster] getName]]} { error "[$net getName] is driven by [[$gate getMaster] getName]" }
    set blocks {}
    set through 0
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal]} { continue }
      if {[$iterm getNet] == $stream_net} { incr through } else { lappend blocks [$iterm getNet] }
    }
    if {$through != 1 || [llength $blocks] != 2} { error "[$gate getName] does not gate [$stream_net getName] with two blocks" }
    lassign [$gate getLocation] x y
    odb::dbInst_destroy $gate
    set open_net [odb::dbNet_create $block handshake_open_${kind}_$module]
    set open [odb::dbInst_create $block $open_master handshake_open_${kind}_$module]
    [$open findITerm A] connect [lindex $blocks 0]
    [$open findITerm B] connect [lindex $blocks 1]
    [$open findITerm Y] connect $open_net
    set gate [odb::dbInst_create $block $gate_master handshake_${kind}_$module]
    [$gate findITerm A] connect $stream_net
    [$gate findITerm B] connect $open_net
    [$gate findITerm Y] connect $net
    $gate setDoNotTouch 1
    $net setDoNotTouch 1
  }
  [[$block findBTerm "fab${module}_rx_ready"] getNet] setDoNotTouch 1
}

# FABRIC PINS
# Above each partition on the north edge, each bit over the partition's own
# flit pin, so the bus crosses the partition straight on M7.
set fabric_pins {tx_data flit_in_data rx_data flit_out_data}
set fabric_controls {tx_valid flit_in_valid tx_ready flit_in_offer rx_valid flit_out_valid rx_ready flit_out_ready}
foreach partition $partitions module {0 1 2 3} {
  foreach {bus inner} $fabric_pins {
    foreach bit [bus_bits fab${module}_$bus] {
      place_edge_pin "fab${module}_$bus\[$bit\]" $fabric_pin_layer north [pin_x $partition "$inner\[$bit\]"] $pin_depth
    }
  }
  foreach {port inner} $fabric_controls {
    place_edge_pin "fab${module}_$port" $fabric_pin_layer north [pin_x $partition $inner] $pin_depth
  }
}

# CLOCK PIN
# North centre, over the middle channel, where the trunk goes down.
set middle_channel [expr {([lindex $partition_x 1] + $partition_width + [lindex $partition_x 2]) / 2}]
place_edge_pin clk_core $fabric_pin_layer north $middle_channel $pin_depth

# WEST PINS
# Reset, test and AHB ports in one column on the spine's west edge.
set west_ports [concat [port_names core_rst_n] [port_names test_mode] [port_names scan_en] \
  [bus_ports scan_in $scan_chains] [bus_ports scan_out $scan_chains] [port_names ahb_*]]
set y [expr {$partition_y / 2 + [llength $west_ports] * $west_pin_pitch / 2}]
foreach name $west_ports {
  place_edge_pin $name $west_pin_layer west $y $pin_depth
  set y [expr {$y - $west_pin_pitch}]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] == "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "ports without a place: $unplaced" }

save_stage 2_1_outline

# TAPS AND GRID
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y
source $flow_dir/d2d_adapter/pdn.tcl

# SCAN FLOPS
source $flow_dir/common/scan.tcl
replace_scan_flops [get_ports scan_en]
connect_gate_test_enables [get_ports scan_en]

save_stage 2_floorplan
