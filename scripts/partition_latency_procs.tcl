# PARTITION CLOCK LATENCY
# The mean latency from each partition instance's clock pin to its own sinks
# must lie within CLOCK_TOLERANCE_PS of the partition's written latency. A
# partition read alone is its own single instance, from its clk_core port.
proc report_partition_latency {sinks} {
  set budget [setting CLOCK_BUDGET_PS 250]
  set tolerance [setting CLOCK_TOLERANCE_PS 20]
  set instances [partition_instances]
  if {[llength $instances] == 0} {
    if {[current_design] != $::partition_master} { error "no $::partition_master instance in [current_design]" }
    set instances [list ""]
  }
  set pass 1
  foreach instance $instances {
    set latencies [dict values [sink_latencies $sinks $instance]]
    set label [expr {$instance == "" ? [current_design] : $instance}]
    if {[llength $latencies] == 0} {
      puts "FAIL partition_latency $label: no clock sinks below it (an abstract view has none)"
      set pass 0
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set ok [expr {abs($mean - $budget) <= $tolerance}]
    if {!$ok} { set pass 0 }
    puts [format "%s partition_latency %s mean %.1f ps (%.1f to %.1f over %d sinks), budget %g +- %g ps" \
      [verdict $ok] $label $mean $low $high [llength $latencies] $budget $tolerance]
  }
  return $pass
}
