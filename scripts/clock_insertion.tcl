source [file join [file dirname [info script]] timing_load.tcl]
load_design

set limit [setting INSERTION_LIMIT_PS 600]
set latencies [sink_latencies [clock_sinks] ""]
set worst_pin ""
set worst -1e30
foreach {pin latency} $latencies {
  if {$latency > $worst} { set worst $latency; set worst_pin $pin }
}
set pass [expr {$worst <= $limit}]
puts [format "%s clock_insertion %.1f ps at %s ([expr {[llength $latencies] / 2}] sinks, limit %g ps)" \
  [verdict $pass] $worst $worst_pin $limit]
if {!$pass} { exit 1 }
