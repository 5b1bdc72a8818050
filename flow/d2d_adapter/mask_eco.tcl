source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/report_stage.tcl

# PARTITION OUTPUT MASK ON THE ROUTED TOP
# The top is placed and routed from the netlist of its layout base (flow/d2d_adapter/base_rtl.patch), and
# this scripted ECO adds what the RTL has beyond it: each slice takes the partition's flit_in_offer,
# link_up, link_idle, link_parked and sb_tx_valid only while neither the module reset nor the partition
# reset is high. Each output gets an AND gate beside its partition pin, and each slice one gate that makes
# the enable from the two reset registers of the reset pipeline. The start is the final database of the
# setup stage, and every start cell stays where it is.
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
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set name [$net getName]
  if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} { continue }
  set wire [$net getWire]
  if {$wire != "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
puts "MASK_ECO cells added $added, nets rerouted $rerouted"
global_route -end_incremental
detailed_route -output_drc $out_dir/reports/5_3_mask_drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
set antenna_count [check_antennas -report_file $out_dir/reports/5_3_mask_antenna.rpt]
puts "ANTENNA mask ECO $antenna_count nets"

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage 6_final
