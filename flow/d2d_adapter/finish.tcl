source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/finish.tcl
write_level_latency $out_dir/clock_levels.txt {SS FF}
