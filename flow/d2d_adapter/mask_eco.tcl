source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/report_stage.tcl

# PARTITION OUTPUT MASK ON THE ROUTED TOP
# The top is placed and routed from the netlist of its layout base (flow/d2d_adapter/base_rtl.patch), and
# this scripted ECO adds what the RTL has beyond it: each slice takes the partition's flit_in_offer,
# link_up, link_idle, link_parked and sb_tx_valid only while neither the module reset nor the partition
# reset is high. Each output gets an AND gate beside its partition pin, and each slice one gate that makes
# the enable from the two reset registers of the reset pipeline. The new wires keep off the tracks beside
# the clock trunk (CLOCK TRUNK GUARD). The start is the final database of the setup stage, and every start
# cell stays where it is.
load_stage 6_final SS

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set mask_pins {flit_in_offer link_up link_idle link_parked sb_tx_valid}
set mask_gate AND2x2_ASAP7_75t_R
set enable_gate AND2x2_ASAP7_75t_R
set inverter INVx1_ASAP7_75t_R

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

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "MASK_ECO: no master $name" }
  return $master
}

proc add_cell {master_name name x y} {
  global block
  if {[$block findInst $name] ne "NULL"} { error "MASK_ECO: cell $name exists" }
  set inst [odb::dbInst_create $block [find_master $master_name] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc add_net {name} {
  global block
  if {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL"} { error "MASK_ECO: name $name in use" }
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  return $net
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "MASK_ECO: [$inst getName] has no pin $pin" }
  $iterm connect $net
}

# Output net of a register of the reset pipeline, and whether it carries the complement
proc register_output {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "MASK_ECO: no register $name" }
  foreach pin {Q QN} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { continue }
    set net [$iterm getNet]
    if {$net ne "NULL"} { return [list $net [expr {$pin eq "QN"}] $inst] }
  }
  error "MASK_ECO: register $name drives no net"
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A net of the wanted polarity: the register's own, or an inverter's output beside the enable gate
proc true_net {source_net inverted want_complement name x y} {
  global inverter
  if {$inverted == $want_complement} { return $source_net }
  set net [add_net ${name}_net]
  set inst [add_cell $inverter $name $x $y]
  connect_pin $inst A $source_net
  connect_pin $inst Y $net
  return $net
}

# CLOCK TRUNK GUARD
# The trunk (the clk_core port net, the nets of the trunk buffers and taps, and each root gate's output) is
# laid before this stage and stays as it is. A wire on the track beside a trunk wire adds coupling
# capacitance to it: 2.2 um of a new net's M6 one track from the west spine repeater's net makes the trunk
# to u_module0 and u_module1 0.2 ps later at SS. So after the route, every net that this stage routed and
# that runs beside a trunk wire on the trunk's long layers loses its wire, the free stretches of those
# tracks beside the trunk are held by obstructions, and the router takes the nets again, until none is
# left beside the trunk. The obstructions go again before the database is saved. The guard acts on this
# stage's nets alone and after their first route: with the tracks held along the whole trunk from the
# start, the router moves a trunk wire to make room for the new nets (runs record "Partition outputs after
# a short soft reset").
set guard_layers {M6 M7}
set guard_tracks 2               ;# tracks beside a trunk wire, on each side, that this stage's nets keep off
set guard_rounds 3
set guard_end_margin 0.1         ;# um kept between a held stretch and any other shape on its track
set guard_min_length 0.2         ;# um, shorter free stretches are left open

proc trunk_nets {} {
  global block
  set nets [list [[$block findBTerm clk_core] getNet]]
  set buffers 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$name ne "clock_trunk" && ![string match clock_spine_* $name] && ![string match clock_tap_* $name]} { continue }
    incr buffers
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
  }
  if {$buffers != 9} { error "MASK_ECO: $buffers trunk buffers found, 9 expected" }
  for {set m 0} {$m < 4} {incr m} {
    set iterm [[$block findInst u_module$m] findITerm clk_core]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "MASK_ECO: u_module$m/clk_core is not connected" }
    lappend nets [$iterm getNet]
  }
  return $nets
}

# Wire shapes of a net on the given layers as {layer xmin ymin xmax ymax}; a via counts on both its layers
proc wire_shapes {net layers} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set shapes {}
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set names [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
    } else {
      set names [list [[$shape getTechLayer] getName]]
    }
    foreach name $names {
      if {$name in $layers} { lappend shapes [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] }
    }
  }
  $itr -delete
  $shape -delete
  return $shapes
}

# A shape as {layer horizontal along0 along1 across0 across1}, along the layer's direction
proc oriented {shape} {
  lassign $shape name x0 y0 x1 y1
  set layer [[[ord::get_db] getTech] findLayer $name]
  if {[$layer getDirection] eq "HORIZONTAL"} { return [list $name 1 $x0 $x1 $y0 $y1] }
  return [list $name 0 $y0 $y1 $x0 $x1]
}

# The trunk's wire segments that run along their layer's direction
proc trunk_segments {} {
  global guard_layers
  set segments {}
  foreach net [trunk_nets] {
    foreach shape [wire_shapes $net $guard_layers] {
      lassign [oriented $shape] name horizontal a0 a1 c0 c1
      if {$a1 - $a0 > $c1 - $c0} { lappend segments [list $name $horizontal $a0 $a1 $c0 $c1] }
    }
  }
  if {![llength $segments]} { error "MASK_ECO: the trunk has no wire on $guard_layers" }
  return $segments
}

# Nets among the given ones with a wire on a track beside a trunk segment, and the stretches of those
# tracks along the segments, as {nets strips}
proc beside_trunk {nets segments} {
  global guard_layers guard_tracks
  set tech [[ord::get_db] getTech]
  set found {}
  set strips {}
  foreach net $nets {
    set beside 0
    foreach shape [wire_shapes $net $guard_layers] {
      lassign [oriented $shape] name horizontal a0 a1 c0 c1
      set pitch [[$tech findLayer $name] getPitch]
      set centre [expr {($c0 + $c1) / 2}]
      foreach segment $segments {
        lassign $segment seg_name seg_horizontal s0 s1 t0 t1
        if {$seg_name ne $name || $a1 <= $s0 || $a0 >= $s1} { continue }
        set offset [expr {abs($centre - ($t0 + $t1) / 2)}]
        if {$offset == 0 || $offset > $guard_tracks * $pitch} { continue }
        set beside 1
        set half [expr {($t1 - $t0) / 2}]
        lappend strips [list $name $horizontal $s0 $s1 [expr {$centre - $half}] [expr {$centre + $half}]]
      }
    }
    if {$beside} { lappend found $net }
  }
  return [list $found [lsort -unique $strips]]
}

# Obstructions on the free stretches of the strips: a stretch keeps a spacing across, and the end margin
# along, from every other shape on its layer near it (wires, port pins, power wires, blocks and macros)
proc hold_strips {strips} {
  global block dbu guard_layers guard_end_margin guard_min_length
  set tech [[ord::get_db] getTech]
  set zone_x0 ""
  foreach strip $strips {
    lassign $strip name horizontal a0 a1 c0 c1
    if {$horizontal} { set box [list $a0 $c0 $a1 $c1] } else { set box [list $c0 $a0 $c1 $a1] }
    lassign $box x0 y0 x1 y1
    if {$zone_x0 eq ""} { lassign $box zone_x0 zone_y0 zone_x1 zone_y1 }
    set zone_x0 [expr {min($zone_x0, $x0)}]
    set zone_y0 [expr {min($zone_y0, $y0)}]
    set zone_x1 [expr {max($zone_x1, $x1)}]
    set zone_y1 [expr {max($zone_y1, $y1)}]
  }
  set reach [expr {round($guard_end_margin * $dbu)}]
  foreach name $guard_layers { set reach [expr {max($reach, 2 * [[$tech findLayer $name] getPitch])}] }
  set zone_x0 [expr {$zone_x0 - $reach}]
  set zone_y0 [expr {$zone_y0 - $reach}]
  set zone_x1 [expr {$zone_x1 + $reach}]
  set zone_y1 [expr {$zone_y1 + $reach}]

  set taken {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box getTechLayer] eq "NULL"} { continue }
          set name [[$box getTechLayer] getName]
          if {$name in $guard_layers} { lappend taken [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        }
      }
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    set box [$wire getBBox]
    if {[$box xMax] < $zone_x0 || [$box xMin] > $zone_x1 || [$box yMax] < $zone_y0 || [$box yMin] > $zone_y1} { continue }
    lappend taken {*}[wire_shapes $net $guard_layers]
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set name [[$box getTechLayer] getName]
        if {$name in $guard_layers} { lappend taken [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    foreach name $guard_layers { lappend taken [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
  }

  set margin [expr {round($guard_end_margin * $dbu)}]
  set min_length [expr {round($guard_min_length * $dbu)}]
  set obstructions {}
  set held_length 0
  foreach strip $strips {
    lassign $strip name horizontal a0 a1 c0 c1
    set layer [$tech findLayer $name]
    set spacing [$layer getSpacing]
    set cuts {}
    foreach shape $taken {
      if {[lindex $shape 0] ne $name} { continue }
      lassign [oriented $shape] - - s0 s1 t0 t1
      if {$t1 <= $c0 - $spacing || $t0 >= $c1 + $spacing} { continue }
      if {$s1 + $margin <= $a0 || $s0 - $margin >= $a1} { continue }
      lappend cuts [list [expr {$s0 - $margin}] [expr {$s1 + $margin}]]
    }
    set stretches {}
    set start $a0
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut s0 s1
      if {$s0 - $start >= $min_length} { lappend stretches [list $start $s0] }
      set start [expr {max($start, $s1)}]
    }
    if {$a1 - $start >= $min_length} { lappend stretches [list $start $a1] }
    foreach stretch $stretches {
      lassign $stretch s0 s1
      if {$horizontal} {
        lappend obstructions [odb::dbObstruction_create $block $layer $s0 $c0 $s1 $c1]
      } else {
        lappend obstructions [odb::dbObstruction_create $block $layer $c0 $s0 $c1 $s1]
      }
      incr held_length [expr {$s1 - $s0}]
    }
  }
  puts [format "MASK_ECO trunk guard: %d stretches held, %.1f um" [llength $obstructions] [expr {double($held_length) / $dbu}]]
  return $obstructions
}

# EDITS
# Fill comes out first, and the global router follows every change from here.
remove_fillers
global_route -start_incremental

for {set m 0} {$m < 4} {incr m} {
  set partition [$block findInst u_module$m]
  if {$partition eq "NULL"} { error "MASK_ECO: no u_module$m" }

  set iterms {}
  set sum_x 0
  set sum_y 0
  foreach pin $mask_pins {
    set iterm [$partition findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "MASK_ECO: u_module$m/$pin is not connected" }
    lassign [pin_centre $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend iterms $iterm
  }
  set enable_x [expr {$sum_x / [llength $mask_pins]}]
  set enable_y [expr {$sum_y / [llength $mask_pins]}]

  # Enable: module reset low and partition reset low (partition_reset_n high)
  lassign [register_output "u_reset_pipe.module_reset\[$m\]\$_SDFF_PP1_"] module_net module_inverted
  lassign [register_output "u_reset_pipe.partition_reset_n\[$m\]\$_SDFF_PP0_"] partition_net partition_inverted
  set module_low [true_net $module_net $module_inverted 1 partition_mask_module_inv_$m $enable_x $enable_y]
  set partition_high [true_net $partition_net $partition_inverted 0 partition_mask_reset_inv_$m $enable_x $enable_y]
  set enable_net [add_net partition_mask_enable_${m}_net]
  set enable_cell [add_cell $enable_gate partition_mask_enable_$m $enable_x $enable_y]
  connect_pin $enable_cell A $module_low
  connect_pin $enable_cell B $partition_high
  connect_pin $enable_cell Y $enable_net

  # One gate per output, beside the partition pin, driving the net that the pin drove
  foreach pin $mask_pins iterm $iterms {
    set loads_net [$iterm getNet]
    set pin_net [add_net partition_out_${m}_${pin}_net]
    $iterm disconnect
    $iterm connect $pin_net
    lassign [pin_centre $iterm] x y
    set gate [add_cell $mask_gate partition_mask_${m}_$pin $x $y]
    connect_pin $gate A $pin_net
    connect_pin $gate B $enable_net
    connect_pin $gate Y $loads_net
  }
}

# FABRIC READY PATH
# The new cells stand beside the handshake gates, and the router's changes around them cost the path from
# fab<m>_rx_ready to flit_out_ready about 1 ps at SS, where u_module3's port budget had 0.4 ps. The path's
# port buffer and handshake gate go to SLVT, which keeps their footprint and pins, so no wire moves.
set swapped 0
for {set m 0} {$m < 4} {incr m} {
  set gate [$block findInst handshake_ready_$m]
  if {$gate eq "NULL"} { error "MASK_ECO: no handshake_ready_$m" }
  set port_net [$block findNet fab${m}_rx_ready]
  if {$port_net eq "NULL"} { error "MASK_ECO: no net fab${m}_rx_ready" }
  set path_cells [list $gate]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} { lappend path_cells [$iterm getInst] }
  }
  if {[llength $path_cells] != 2} { error "MASK_ECO: fab${m}_rx_ready has [expr {[llength $path_cells] - 1}] loads, one expected" }
  foreach inst $path_cells {
    set name [[$inst getMaster] getName]
    if {![regsub {_(R|L)$} $name {_SL} fast_name]} { continue }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [find_master $fast_name]
    $inst setDoNotTouch $held
    puts "MASK_ECO swapped [$inst getName] $name to $fast_name"
    incr swapped
  }
}
puts "MASK_ECO fabric ready path cells swapped $swapped"

# PLACEMENT
# The start cells are held, and the new ones go on free sites.
global_connect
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
  if {[dict exists $start_cells [$inst getName]]} { continue }
  incr added
  lassign [$inst getLocation] x y
  puts [format "MASK_ECO cell %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# ROUTE
# Every net whose pins changed loses its wires, so that the router takes it again in full.
set routed_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set name [$net getName]
  if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} { continue }
  set wire [$net getWire]
  if {$wire != "NULL"} { odb::dbWire_destroy $wire }
  lappend routed_nets $net
}
puts "MASK_ECO cells added $added, nets rerouted [llength $routed_nets]"
global_route -end_incremental
detailed_route -output_drc $out_dir/reports/5_3_mask_drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1

# Nets of this stage beside the trunk are routed again, with the tracks beside the trunk held
set segments [trunk_segments]
set guards {}
for {set round 1} {1} {incr round} {
  lassign [beside_trunk $routed_nets $segments] nets strips
  puts "MASK_ECO trunk guard round $round: [llength $nets] nets beside the trunk[expr {[llength $nets] ? ": [join [lmap net $nets {$net getName}] { }]" : ""}]"
  if {![llength $nets]} { break }
  if {$round > $guard_rounds} { error "MASK_ECO: nets still beside the trunk after $guard_rounds rounds" }
  foreach net $nets { odb::dbWire_destroy [$net getWire] }
  lappend guards {*}[hold_strips $strips]
  detailed_route -output_drc $out_dir/reports/5_3_mask_drc.rpt \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
}
foreach guard $guards { odb::dbObstruction_destroy $guard }
foreach net $routed_nets {
  if {[$net getWire] eq "NULL"} { error "MASK_ECO: [$net getName] has no wire after the route" }
}
set antenna_count [check_antennas -report_file $out_dir/reports/5_3_mask_antenna.rpt]
puts "ANTENNA mask ECO $antenna_count nets"

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage 6_final
