source [file join [file dirname [info script]] setup.tcl]
set block_libs(TT) $partition_dir/${partition_master}_TT.lib
source $flow_dir/views/mode_sdc.tcl
