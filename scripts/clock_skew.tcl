source [file join [file dirname [info script]] timing_load.tcl]
source [file join [file dirname [info script]] partition_latency_procs.tcl]
load_design

if {![report_skew [clock_sinks]]} { exit 1 }
