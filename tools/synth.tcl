# Level, output folder, DESKEW_DEPTH ("-" keeps the default), then the sources; run from the project's root
set files [lassign $argv level out depth]
file mkdir $out

# LIBRARIES
# Slow corner. RVT comes first, so it gives the flops and clock gates, and LVT second; SLVT is left for repair.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT} {
    lappend libraries \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

# The SRAMs' views come last, because the first library sets the units.
lappend libraries $lib_dir/fakeram_256x64.lib
if {$level eq "d2d_adapter"} {
    lappend libraries $lib_dir/fakeram7_256x256.lib
}
read_liberty $libraries
set channel [open $out/libraries.txt w]
puts $channel [join $libraries \n]
close $channel

# CELLS
# The kit's flow bars the fractional sizes and the scan flops, so the layout repairs with the same cells.
# DFFHQx4 has no scan twin, and no scan flop has an asynchronous reset. FAx1 took 150 to 250 ps a stage at
# SS where it served as a three-input XOR in the CRC trees, so those are built of XOR gates.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7* DFFASR* FAx1_ASAP7*}

# SOURCES
if {$depth ne "-"} {
    read_rtl -parameter DESKEW_DEPTH=$depth
}

# The top takes the partition as a black box, since the partition is hardened once and placed four times.
if {$level eq "d2d_adapter"} {
    read_rtl -blackbox d2d_module
}
read_rtl -top $level {*}$files

# SETTINGS
# Registers keep their names, polarity and number, so the RTL check can pair every one of them.
set_thread_count 4
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells ICGx1_ASAP7_75t_R

# CONSTRAINTS
set_reset_inputs core_rst_n
set sdc constraints/${level}_flow.sdc
read_sdc -read_dir /opt/signoff $sdc

# Sign-off counts port budgets from the registers' mean clock arrival, so the clock tree lends the ports no
# time. An ideal clock here gives them the same, where the tool's own tree estimate would lend them its depth.
set_clock_latency 0 [get_clocks clk_core]

# Synthesis spends every spare picosecond on area, so it builds against a late derate 5% above the layout's.
set_timing_derate -late 1.10 -cell_delay

# SYNTHESIS
synthesize -stages $out/stages
write_hints $out/hints
write_netlist $out/synth.v
write_register_record $out/registers.tsv
write_reference -findings $out/reference.found $out/reference.v

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -group_path_count 30 -format end > $out/endpoints.txt
report_checks -group_path_count 10 > $out/paths.txt

# The constraints go with the netlist as one file, with the shared port budgets read in place.
set channel [open $sdc]
set lines [split [string trimright [read $channel]] \n]
close $channel
set text {}
foreach line $lines {
    if {[regexp {^source \[file join .* (\S+\.sdc)\]$} $line -> part]} {
        set channel [open [file join [file dirname $sdc] $part]]
        append text [read $channel]
        close $channel
    } else {
        append text $line \n
    }
}
set channel [open $out/synth.sdc w]
puts -nonewline $channel $text
close $channel
