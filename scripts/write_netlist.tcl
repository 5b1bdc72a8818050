# Writes the netlist of a layout from its DEF (LAYOUT_DEF to NETLIST_OUT),
# for the flat timing, the netlist simulations and the equivalence check.
source [file join [file dirname [info script]] timing_load.tcl]

read_lef $tech_lef
foreach lef [cell_lefs] { read_lef $lef }
foreach master $timing_macros { read_lef [macro_lef $master] }
if {[setting PARTITION_LEF none] != "none"} { read_lef $::env(PARTITION_LEF) }
read_def [setting LAYOUT_DEF]

# With NETLIST_LOGIC_ONLY=1 the well taps, fill and decaps are left out,
# because they have no Liberty function.
set physical {}
if {[setting NETLIST_LOGIC_ONLY 0]} {
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} { lappend physical [$master getName] }
  }
  set physical [lsort -unique $physical]
  puts "NETLIST left out: [join $physical {, }]"
}
write_verilog -remove_cells $physical [setting NETLIST_OUT]
