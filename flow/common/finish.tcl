source $flow_dir/common/report_stage.tcl
source $flow_dir/common/clock.tcl

load_stage_corners 6_final {SS FF}
load_constraints_after_tree $::env(SDC)

# EXTRACTION
# The kit has one set of extraction rules, so the corners share one
# extraction. Each corner still gets its own file for the tools that read
# parasitics per corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$design.spef
foreach corner {SS TT FF} { file copy -force $out_dir/$design.spef $out_dir/${design}_$corner.spef }
read_spef $out_dir/$design.spef
load_constraints_after_tree $::env(SDC) none

report_corners 6_final
write_clock_latency $out_dir/clock_latency.txt {SS FF}

# NETLIST AND CONSTRAINTS
write_verilog -remove_cells $physical_cells $out_dir/$design.v
write_sdc $out_dir/$design.sdc
