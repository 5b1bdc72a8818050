source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/pins.tcl

load_liberty SS
load_netlist $::env(NETLIST)
load_constraints $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# OUTLINE
# The core holds the synthesized cells and macros at the starting utilization,
# three times as wide as it is tall.
set netlist_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set netlist_area [expr {$netlist_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site_name] != "NULL"} { set site [$lib findSite $site_name] }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set core_area [expr {$netlist_area / $core_utilization}]
set core_height [expr {ceil(sqrt($core_area / $core_aspect) / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

puts [format "OUTLINE die %.3f x %.3f um, core %.3f x %.3f um, netlist area %.1f um2, utilization %.1f %%" \
  $die_width $die_height $core_width $core_height $netlist_area \
  [expr {100.0 * $netlist_area / ($core_width * $core_height)}]]

# LANE SLICES
# Physical lane p owns slice p of the south edge, west to east, so the lane
# logic stands above the PHY bump it serves.
set slice_width [expr {$core_width / $physical_lanes}]

proc slice_start {lane} {
  return [expr {$::core_margin + $lane * $::slice_width}]
}

proc logical_lane {lane} {
  set group [expr {$lane / $::lanes_per_group}]
  set position [expr {$lane % $::lanes_per_group}]
  if {$position == $::repair_position} { return -1 }
  if {$position > $::repair_position} { incr position -1 }
  return [expr {$group * ($::lanes_per_group - 1) + $position}]
}

# RETRY SRAMS
# SRAM k stands on the north edge at the east end of lane group k, with its
# pin edge (west, M4) facing the rest of the group.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == $sram_master} { lappend srams [list [$inst getName] $inst] }
}
set srams [lmap item [lsort -dictionary -index 0 $srams] {lindex $item 1}]
if {[llength $srams] != 4} { error "expected four $sram_master, found [llength $srams]" }

set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
foreach sram $srams group {0 1 2 3} {
  set master [$sram getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set group_east [expr {min([slice_start [expr {($group + 1) * $lanes_per_group}]], $core_right)}]
  set x [expr {floor(($group_east - $width - $core_margin) / $site_width) * $site_width + $core_margin}]
  lassign [track_aligned $master [expr {$core_top - $height}]] direction y
  if {$direction != "HORIZONTAL"} { error "$sram_master pins are expected on a horizontal layer" }
  place_macro -macro_name [$sram getName] -location [list $x $y] -orientation R0 -exact
  $sram setPlacementStatus FIRM

  set halo_x [expr {round($sram_halo_x * $dbu)}]
  set halo_y [expr {round($sram_halo_y * $dbu)}]
  odb::dbBox_create $sram $halo_x $halo_y $halo_x $halo_y
  puts [format "SRAM %d %s at %.3f %.3f R0" $group [$sram getName] $x $y]
}

# SOUTH EDGE
# Each slice carries its lane's TX and RX bits, then the flit_in and flit_out
# bits of the logical lane that the default repair map puts there.
set pins_per_slice 16
for {set lane 0} {$lane < $physical_lanes} {incr lane} {
  set names {}
  foreach bus {tx_lane rx_lane} {
    for {set slot 0} {$slot < 4} {incr slot} { lappend names "$bus\[[expr {4 * $lane + $slot}]\]" }
  }
  set logical [logical_lane $lane]
  if {$logical >= 0} {
    foreach bus {flit_in_data flit_out_data} {
      for {set slot 0} {$slot < 4} {incr slot} { lappend names "$bus\[[expr {4 * $logical + $slot}]\]" }
    }
  }
  set pitch [expr {$slice_width / $pins_per_slice}]
  set index 0
  foreach name $names {
    set x [expr {[slice_start $lane] + ($index + 0.5) * $pitch}]
    place_edge_pin $name $lane_pin_layer south $x $pin_depth
    incr index
  }
}

# CONTROL PINS
# The narrow ports sit on M3 around the clock pin in the middle of the south
# edge, under the lane pins that use M5.
set control_pitch 0.144
set west_side [concat [port_names sb_rx_*] [port_names sb_tx_*] \
  [port_names flit_in_valid] [port_names flit_in_offer] [port_names flit_out_valid] [port_names flit_out_ready] \
  [port_names park] [port_names pm_*] [port_names link_*]]
set east_side [concat [port_names core_rst_n] [port_names reg_*] [port_names test_mode] \
  [port_names scan_en] [bus_ports scan_in $scan_chains] [bus_ports scan_out $scan_chains]]
set middle [expr {$die_width / 2}]
place_edge_pin clk_core $control_pin_layer south $middle $pin_depth
set offset 0
foreach name [lreverse $west_side] {
  incr offset
  place_edge_pin $name $control_pin_layer south [expr {$middle - $offset * $control_pitch}] $pin_depth
}
set offset 0
foreach name $east_side {
  incr offset
  place_edge_pin $name $control_pin_layer south [expr {$middle + $offset * $control_pitch}] $pin_depth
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
source $flow_dir/d2d_module/pdn.tcl

# SCAN FLOPS
source $flow_dir/common/scan.tcl
replace_scan_flops [get_ports scan_en]
connect_gate_test_enables [get_ports scan_en]

save_stage 2_floorplan
