source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/scan.tcl
source $flow_dir/common/report_stage.tcl

load_stage 2_floorplan SS
load_constraints $::env(SDC)

set block [ord::get_db_block]

# REGISTER STAGES
# Each slice's register-bus stage stands in the spine right under its
# partition's reg_* pins, so that the wire to the pins is short and the long
# crossing from the AHB registers gets a whole cycle.
set stage_depth 6.48
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != $partition_master} { continue }
  regexp {u_module(\d+)} [$inst getName] -> module
  set pins_low ""
  set pins_high ""
  foreach mterm [[$inst getMaster] getMTerms] {
    if {![string match reg_* [$mterm getName]]} { continue }
    set box [$mterm getBBox]
    set x [expr {[[$inst getBBox] xMin] + ([$box xMin] + [$box xMax]) / 2}]
    if {$pins_low == "" || $x < $pins_low} { set pins_low $x }
    if {$pins_high == "" || $x > $pins_high} { set pins_high $x }
  }
  # The fence starts east of the clock pin, where the root gate and the tap stand
  set clock_box [[[$inst getMaster] findMTerm clk_core] getBBox]
  set clock_x [expr {[[$inst getBBox] xMin] + ([$clock_box xMin] + [$clock_box xMax]) / 2}]
  set pins_low [expr {max($pins_low - round(5.0 * $dbu), $clock_x + round(2.0 * $dbu))}]
  set members {}
  foreach cell [$block getInsts] {
    if {[regexp "^u_slice${module}\[./\]u_reg_stage\[./\]" [$cell getName]]} { lappend members $cell }
  }
  if {![llength $members]} { error "no register stage cells found for u_slice$module" }
  set top [expr {[[$inst getBBox] yMin] - round($partition_halo * $dbu)}]
  set region [odb::dbRegion_create $block reg_stage_$module]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $pins_low [expr {$top - round($stage_depth * $dbu)}] \
    [expr {$pins_high + round(5.0 * $dbu)}] $top
  set group [odb::dbGroup_create $region reg_stage_$module]
  foreach cell $members { $group addInst $cell }
  puts [format "REG_STAGE u_slice%s %d cells in %.2f to %.2f um, below %.2f um" $module [llength $members] \
    [expr {double($pins_low) / $dbu}] [expr {double($pins_high) / $dbu + 5.0}] [expr {double($top) / $dbu}]]
}

# SLICE CONTROL REGIONS
# Each slice's power manager and its own registers (the local copies of the
# top's settings) stand in a region of the spine beside their register stage:
# from slice_control_width west of the stage's fence to the SRAM's halo, below
# the fence down to slice_control_floor. Without it, moving the bus registers
# west drew u_slice3's idle counter and threshold copy 600 um west, to the east
# edge of the first SRAM, and their paths from the holding queue missed by
# 254 ps at placement. The regions are inclusive: other cells may stand in them.
set sram_west {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == $sram_master} { lappend sram_west [expr {[[$inst getBBox] xMin] - round($sram_halo_x * $dbu)}] }
}
set sram_west [lsort -integer $sram_west]
foreach module {0 1 2 3} {
  set stage [lindex [[$block findRegion reg_stage_$module] getBoundaries] 0]
  set x0 [expr {[$stage xMin] - round($slice_control_width * $dbu)}]
  set x1 [lindex $sram_west $module]
  set y0 [expr {round($slice_control_floor * $dbu)}]
  set y1 [$stage yMin]
  set members {}
  foreach cell [$block getInsts] {
    if {[$cell getGroup] != "NULL" || [$cell isFixed]} { continue }
    # The root gate is left out: the clock tree puts it under the partition's clock pin
    if {[regexp {[./]u_root_gate[./]} [$cell getName]]} { continue }
    if {[regexp "^u_slice${module}\[./\](u_power_mgr\[./\]|\[^./\]+\$)" [$cell getName]]} { lappend members $cell }
  }
  if {![llength $members]} { error "no control cells found for u_slice$module" }
  set region [odb::dbRegion_create $block slice_control_$module]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region slice_control_$module]
  foreach cell $members { $group addInst $cell }
  puts [format "SLICE u_slice%d %d control cells in %.2f %.2f %.2f %.2f um" $module [llength $members] \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
}

# SLICE CHIP RESET COPIES
# Each slice's copy of the chip reset gates its fabric ports from the first
# cycle of the reset, so it stands near the top of the spine under the
# partition's flit_out_valid pin, by the handshake gates and the ready
# register. Left free, the placer drew three of the four copies to the reset
# pin on the west edge, and the paths to the ports missed by 30 to 54 ps.
set partition_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == $partition_master} { lappend partition_insts [list [$inst getName] $inst] }
}
set partition_insts [lmap item [lsort -dictionary -index 0 $partition_insts] {lindex $item 1}]
foreach module {0 1 2 3} partition $partition_insts {
  set copy ""
  foreach inst [$block getInsts] {
    if {[regexp "^u_reset_pipe\\.slice_chip_reset\\\\?\\\[$module\\\\?\\\]" [$inst getName]]} { set copy $inst }
  }
  if {$copy == ""} { error "no chip reset copy for u_slice$module" }
  set pin [[$partition findITerm flit_out_valid] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  # Below the register stage's fence, which takes the rows next to the partition
  set y1 [expr {min([[$partition getBBox] yMin] - round($partition_halo * $dbu), [[lindex [[$block findRegion reg_stage_$module] getBoundaries] 0] yMin])}]
  set region [odb::dbRegion_create $block slice_chip_reset_$module]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {$x - round(12.0 * $dbu)}] [expr {$y1 - round(8.0 * $dbu)}] [expr {$x + round(12.0 * $dbu)}] $y1
  set group [odb::dbGroup_create $region slice_chip_reset_$module]
  $group addInst $copy
  puts [format "SLICE u_slice%d chip reset copy in %.2f %.2f %.2f %.2f um" $module \
    [expr {double($x) / $dbu - 12.0}] [expr {double($y1) / $dbu - 8.0}] [expr {double($x) / $dbu + 12.0}] [expr {double($y1) / $dbu}]]
}

source $flow_dir/common/spares.tcl
source $flow_dir/d2d_adapter/reg_bus.tcl

# FIRST PLACEMENT
# Wire-length driven, only to give the scan stitching locations.
global_placement -density $place_density

# SCAN CHAINS
# Top chain k runs from scan_in[k] through the top's own flops, then through
# chain k of u_module0 to u_module3, and out on scan_out[k]. A lock-up latch
# stands at every crossing from one level's flops into another's, clocked by
# the clock of the element that launches into it, so data survives the skew
# between the top's tree and the partitions' gated clocks. u_module3's chain
# ends on scan_out[k] through an AND gate with scan_en: no flop of the top
# captures it, and a latch there would make the port a half-cycle path.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == $partition_master} { lappend partitions [list [$inst getName] $inst] }
}
set partitions [lmap item [lsort -dictionary -index 0 $partitions] {lindex $item 1}]
set lockup [[ord::get_db] findMaster $lockup_master]
set scan_out_gate [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]

proc insert_lockup {name data clock load} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block $::lockup $name]
  [$latch findITerm D] connect $data
  [$latch findITerm CLK] connect $clock
  set net [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $net
  if {$load != ""} { $load disconnect; $load connect $net }
  return $net
}

set chains {}
set index 0
foreach flops [chain_order [scan_flops] $scan_chains] {
  set head [port_net "scan_in\[$index\]"]
  set tail [link_chain $flops $head]
  set elements [list [list "scan_in\[$index\]" port]]
  foreach flop $flops { lappend elements [list [$flop getName] flop] }
  set clock [[[lindex $flops end] findITerm CLK] getNet]

  foreach partition $partitions {
    set name [$partition getName]
    set entry [$partition findITerm "scan_in\[$index\]"]
    set tail [insert_lockup "scan_lockup_${index}_$name" $tail $clock $entry]
    lappend elements [list "scan_lockup_${index}_$name" latch] [list "$name/scan_in\[$index\]" partition]
    set clock [[$partition findITerm clk_core] getNet]
    set tail [output_net $partition "scan_out\[$index\]"]
    lappend elements [list "$name/scan_out\[$index\]" partition]
  }

  # The scan output is gated by scan_en, so in mission mode, where scan_en is 0, the port stays at 0 and
  # the chain's last flop far in the east has no path of the mission clock to the west edge.
  # The port keeps its net, and the chain's end moves to a net of its own ahead of the gate.
  set last [lindex $partitions end]
  set chain_end [odb::dbNet_create $block "scan_chain_end_$index"]
  set last_out [$last findITerm "scan_out\[$index\]"]
  $last_out disconnect
  $last_out connect $chain_end
  set gate [odb::dbInst_create $block $scan_out_gate "scan_out_gate_$index"]
  [$gate findITerm A] connect $chain_end
  [$gate findITerm B] connect [port_net scan_en]
  [$gate findITerm Y] connect [port_net "scan_out\[$index\]"]

  lappend elements [list "scan_out\[$index\]" port]
  lappend chains [list $index $elements]
  incr index
}
write_chain_report $out_dir/scan_chains.txt $chains

# The latches and gates were made after the floorplan's supply connections
global_connect
reg_bus_hold
save_stage 3_1_scan

source $flow_dir/common/place.tcl

# SPARE CELLS
# Over the spine, from the core's south edge to the partitions' halo
source $flow_dir/common/spares.tcl
set core [$block getCoreArea]
set spine_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == $partition_master} {
    set spine_top [expr {min($spine_top, [[$inst getBBox] yMin] - round($partition_halo * $dbu))}]
  }
}
insert_spares [lmap value [list [$core xMin] [$core yMin] [$core xMax] $spine_top] {expr {double($value) / $dbu}}] \
  $spare_columns $spare_rows $spare_mix $spare_tie $spare_tie_fanout
check_placement -verbose

# DESIGN CHECKS
# Before the save, so that a failed check leaves no placed database behind.
source $flow_dir/common/check_design.tcl
check_design $::env(SDC) [dict create $sram_master R0 $partition_master R0] $out_dir/reports

save_stage 3_place
report_stage 3_place

