source [file join [file dirname [info script]] timing_load.tcl]
source [file join [file dirname [info script]] partition_latency_procs.tcl]

# FLAT TIMING
# Both levels in one netlist, one mode (its SDC) and one corner (SS or FF)
# a session. Setup and hold are reported at the corner.
set mode [setting MODE]
set corner [setting CORNER]
load_design $corner

set failed 0
foreach {kind check} {max setup min hold} {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $kind]]
  puts [format "FLAT %s %s %s wns %.1f ps tns %.1f ps" $mode $corner $check $wns $tns]
  if {$wns < 0} { set failed 1 }
}

# Insertion and skew over every sink of both levels, then each partition copy against its written latency.
# These are figures of the tree, so they are taken in mission mode: in shift, scan_en holds every clock
# gate's test enable at 1, and the timer then passes no rising edge through the gate, which leaves the
# gated sinks with no arrival.
if {$mode == "func"} {
  set sinks [clock_sinks]
  if {![report_insertion $sinks]} { set failed 1 }
  if {![report_skew $sinks]} { set failed 1 }
  if {![report_partition_latency $sinks]} { set failed 1 }
} else {
  puts "NOTE clock insertion, skew and partition latency are taken in mission mode only"
}
puts "[verdict [expr {!$failed}]] flat_timing $mode $corner"
if {$failed} { exit 1 }
