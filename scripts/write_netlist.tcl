# Writes the netlist of a layout from its DEF (LAYOUT_DEF to NETLIST_OUT),
# for the flat timing and the netlist simulations.
source [file join [file dirname [info script]] timing_load.tcl]

read_lef $tech_lef
foreach lef [cell_lefs] { read_lef $lef }
foreach master $timing_macros { read_lef [macro_lef $master] }
if {[setting PARTITION_LEF none] != "none"} { read_lef $::env(PARTITION_LEF) }
read_def [setting LAYOUT_DEF]
write_verilog [setting NETLIST_OUT]
