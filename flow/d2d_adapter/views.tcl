source [file join [file dirname [info script]] setup.tcl]

# The layout reads the partition at SS and FF only; its typical view serves the typical model here.
set block_libs(TT) $partition_dir/${partition_master}_TT.lib

source $flow_dir/common/views.tcl
