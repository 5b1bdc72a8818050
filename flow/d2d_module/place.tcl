source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/scan.tcl
source $flow_dir/common/report_stage.tcl

load_stage 2_floorplan SS
load_constraints $::env(SDC)

# FIRST PLACEMENT
# Wire-length driven, only to give the scan stitching locations.
global_placement -density $place_density

# SCAN CHAINS
# Chain k starts at scan_in[k] and ends on scan_out[k]; both pins stand in
# the middle of the south edge.
set chains {}
set index 0
foreach flops [chain_order [scan_flops] $scan_chains] {
  set tail [link_chain $flops [port_net "scan_in\[$index\]"]]
  drive_port "scan_out\[$index\]" $tail
  set elements [list [list "scan_in\[$index\]" port]]
  foreach flop $flops { lappend elements [list [$flop getName] flop] }
  lappend elements [list "scan_out\[$index\]" port]
  lappend chains [list $index $elements]
  incr index
}
write_chain_report $out_dir/scan_chains.txt $chains
save_stage 3_1_scan

source $flow_dir/common/place.tcl

# SPARE CELLS
source $flow_dir/common/spares.tcl
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDefUnits]
insert_spares [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($value) / $dbu}}] \
  $spare_columns $spare_rows $spare_mix $spare_tie $spare_tie_fanout
check_placement -verbose

# DESIGN CHECKS
# Before the save, so that a failed check leaves no placed database behind.
source $flow_dir/common/check_design.tcl
check_design $::env(SDC) [dict create $sram_master R0] $out_dir/reports

save_stage 3_place
report_stage 3_place
