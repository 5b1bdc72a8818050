source [file join [file dirname [info script]] timing_load.tcl]
load_design

# Skew here is the spread of insertion delay over every sink of both
# levels, which bounds the skew of any launch and capture pair.
set limit [setting SKEW_LIMIT_PS 100]
set latencies [sink_latencies [clock_sinks] ""]
set early 1e30
set late -1e30
foreach {pin latency} $latencies {
  if {$latency < $early} { set early $latency; set early_pin $pin }
  if {$latency > $late} { set late $latency; set late_pin $pin }
}
set skew [expr {$late - $early}]
set pass [expr {$skew <= $limit}]
puts [format "%s clock_skew %.1f ps (earliest %.1f ps at %s, latest %.1f ps at %s, limit %g ps)" \
  [verdict $pass] $skew $early $early_pin $late $late_pin $limit]
if {!$pass} { exit 1 }
