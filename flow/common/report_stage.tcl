proc report_stage {name} {
  set reports $::out_dir/reports
  set block [ord::get_db_block]

  set cells 0
  set flops 0
  set buffers 0
  set physical 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { continue }
    if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} { incr physical; continue }
    incr cells
    set master_name [$master getName]
    if {[string match SDF* $master_name] || [string match DFF* $master_name]} { incr flops }
    if {[string match BUF* $master_name] || [string match HB* $master_name]} { incr buffers }
  }

  set summary [open $reports/$name.summary w]
  puts $summary "design [$block getName]"
  puts $summary "cells $cells"
  puts $summary "flops $flops"
  puts $summary "buffers $buffers"
  puts $summary "taps $physical"
  puts $summary "setup_worst_slack_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
  puts $summary "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
  puts $summary "setup_violations [sta::endpoint_violation_count max]"
  close $summary

  report_design_area > $reports/$name.area
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $reports/$name.paths
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$name.drv

  puts "STAGE $name cells $cells flops $flops worst slack [sta::time_sta_ui [sta::worst_slack_cmd max]] ps"
  report_design_area
}

# TIMING AT BOTH CORNERS
# Setup is read at SS and hold at FF. Hold buffers are the cells that hold
# repair named, counted with their area.
proc corner_slack {corner kind} {
  return [format %.1f [worst_slack -$kind -corner $corner]]
}

proc corner_tns {corner kind} {
  return [format %.1f [total_negative_slack -$kind -corner $corner]]
}

proc report_corners {name} {
  set reports $::out_dir/reports
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set cells 0
  set cell_area 0.0
  set hold_buffers 0
  set hold_area 0.0
  set tree_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { continue }
    if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} { continue }
    if {[string match FILLER* [$master getName]]} { continue }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      incr hold_buffers
      set hold_area [expr {$hold_area + $area}]
    }
    if {[string match clkbuf* [$inst getName]] || [string match clkinv* [$inst getName]] || [string match cts* [$inst getName]]} { incr tree_cells }
  }

  set summary [open $reports/$name.summary w]
  puts $summary "design [$block getName]"
  puts $summary "cells $cells"
  puts $summary [format "cell_area_um2 %.1f" $cell_area]
  puts $summary "hold_buffers $hold_buffers"
  puts $summary [format "hold_buffer_area_um2 %.1f" $hold_area]
  puts $summary [format "hold_buffer_area_pct %.2f" [expr {100.0 * $hold_area / $cell_area}]]
  puts $summary "setup_worst_slack_SS_ps [corner_slack SS max]"
  puts $summary "setup_tns_SS_ps [corner_tns SS max]"
  puts $summary "hold_worst_slack_FF_ps [corner_slack FF min]"
  puts $summary "hold_tns_FF_ps [corner_tns FF min]"
  close $summary

  report_checks -path_delay max -corner SS -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $reports/$name.paths
  report_checks -path_delay min -corner FF -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $reports/$name.hold_paths
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$name.drv
  report_clock_skew -setup -corner SS -digits 1 > $reports/$name.skew
  report_clock_skew -hold -corner FF -digits 1 >> $reports/$name.skew
  report_design_area > $reports/$name.area

  puts "STAGE $name cells $cells area [format %.1f $cell_area] um2 hold buffers $hold_buffers\
 ([format %.2f [expr {100.0 * $hold_area / $cell_area}]] % of area)"
  puts "STAGE $name setup SS [corner_slack SS max] ps tns [corner_tns SS max] ps,\
 hold FF [corner_slack FF min] ps tns [corner_tns FF min] ps"
}
