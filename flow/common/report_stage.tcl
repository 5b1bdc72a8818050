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
