source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/views/mode_sdc.tcl
