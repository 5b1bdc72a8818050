# TIMING SETUP FOR THE PROJECT'S SCRIPTS
# A layout is read either as one level from its DEF (LAYOUT_DEF, in openroad,
# with placement parasitics), or as both levels flat from their netlists
# (TOP_NETLIST and MODULE_NETLIST, with TOP_SPEF and MODULE_SPEF). CLOCKS is ideal or propagated.
source [file join [file dirname [info script]] .. flow common libraries.tcl]

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) != ""} { return $::env($name) }
  if {$default == ""} { error "$name is not set" }
  return $default
}

# GOALS
# Every figure that the project's checks hold a layout to stands once in goals.txt, as
# KEY BOUND FIGURE UNIT NAME, where BOUND is max, min or within (an absolute difference).
set goals_file [file join [file dirname [info script]] goals.txt]

proc read_goals {} {
  set channel [open $::goals_file]
  set lines [split [read $channel] \n]
  close $channel
  set goals {}
  foreach line $lines {
    if {[regexp {^\s*(#|$)} $line]} { continue }
    if {![regexp {^(\w+)\s+(max|min|within)\s+([0-9.]+)\s+(\S+)\s+(.+)$} $line -> key bound figure unit name]} {
      error "unread line in $::goals_file: $line"
    }
    dict set goals $key [dict create bound $bound figure $figure unit $unit name $name]
  }
  return $goals
}

proc goal {key {field figure}} {
  if {![info exists ::goals]} { set ::goals [read_goals] }
  if {![dict exists $::goals $key]} { error "no goal $key in $::goals_file" }
  return [dict get $::goals $key $field]
}

proc meets_goal {key value} {
  set figure [goal $key]
  switch [goal $key bound] {
    max { return [expr {$value <= $figure}] }
    min { return [expr {$value >= $figure}] }
    within { return [expr {abs($value) <= $figure}] }
  }
}

# The words that end a verdict line, such as "goal at most 220 ps"
proc goal_text {key} {
  set words [dict get {max "at most" min "at least" within "within"} [goal $key bound]]
  return "goal $words [goal $key] [goal $key unit]"
}

set timing_macros {fakeram_256x64 fakeram7_256x256}
set partition_master d2d_module

proc read_corner_liberty {corner {scene ""}} {
  set files [corner_liberty $corner]
  foreach master $::timing_macros { lappend files [macro_liberty $master] }
  if {[setting PARTITION_LIB_$corner none] != "none"} { lappend files $::env(PARTITION_LIB_$corner) }
  foreach lib $files {
    if {$scene == ""} { read_liberty $lib } else { read_liberty -corner $scene $lib }
  }
}

proc load_layout {corner} {
  read_lef $::tech_lef
  foreach lef [cell_lefs] { read_lef $lef }
  foreach master $::timing_macros { read_lef [macro_lef $master] }
  if {[setting PARTITION_LEF none] != "none"} { read_lef $::env(PARTITION_LEF) }
  read_corner_liberty $corner
  read_def [setting LAYOUT_DEF]
  # The port budgets count from the mean clock arrival once the tree is built, as sign-off reads them.
  set ::clock_tree_built 1
  read_sdc [setting SDC]
  # A routed layout is timed with its extraction, a placed one with the placer's estimate.
  if {[setting LAYOUT_SPEF none] != "none"} {
    if {![file exists $::env(LAYOUT_SPEF)]} { error "LAYOUT_SPEF $::env(LAYOUT_SPEF) does not exist" }
    read_spef $::env(LAYOUT_SPEF)
  } else {
    source $::platform_dir/setRC.tcl
    estimate_parasitics -placement
  }
}

# The top's SDC can't name the partition's SRAMs, which only the partition's
# SDC derates. Its derates on library cells are read from it after the
# top's, so that the figure stands in one file.
set partition_sdc [file join [file dirname [info script]] .. constraints d2d_module_interfaces.sdc]

proc read_partition_derates {sdc} {
  set channel [open $sdc]
  set lines [split [read $channel] \n]
  close $channel
  set count 0
  foreach line $lines {
    if {![regexp {^set_timing_derate .*\[get_lib_cells } $line]} { continue }
    eval $line
    incr count
  }
  if {$count == 0} { error "no derate on library cells in $sdc" }
  puts "NOTE $count derates on library cells read from $sdc"
}

# The partition netlist holds module d2d_module, which the top netlist
# instantiates four times; each instance takes the partition's SPEF under
# its own path.
proc load_flat {corners} {
  if {[llength $corners] > 1} { define_corners {*}$corners }
  foreach corner $corners { read_corner_liberty $corner [expr {[llength $corners] > 1 ? $corner : ""}] }
  read_verilog [setting MODULE_NETLIST]
  read_verilog [setting TOP_NETLIST]
  link_design d2d_adapter
  # The port budgets count from the mean clock arrival once the tree is built, as sign-off reads them.
  set ::clock_tree_built 1
  read_sdc [setting SDC]
  read_partition_derates [setting PARTITION_SDC $::partition_sdc]
  # Flat timing means nothing without the extracted wires, so a missing SPEF stops the run.
  foreach name {TOP_SPEF MODULE_SPEF} {
    if {![file exists [setting $name]]} { error "$name [setting $name] does not exist" }
  }
  read_spef $::env(TOP_SPEF)
  foreach instance [partition_instances] { read_spef -path $instance [setting MODULE_SPEF] }
}

proc load_design {{corners SS}} {
  if {[setting LAYOUT_DEF none] != "none"} {
    load_layout [lindex $corners 0]
  } else {
    load_flat $corners
  }
  # The SDC's arrival helper may leave the clocks propagated, so ideal is set
  # here explicitly.
  if {[setting CLOCKS propagated] == "propagated"} {
    set_propagated_clock [all_clocks]
  } else {
    unset_propagated_clock [all_clocks]
  }
  puts "NOTE clocks [setting CLOCKS propagated]"
}

proc partition_instances {} {
  set names {}
  foreach cell [get_cells -quiet u_module*] {
    if {[get_property $cell ref_name] == $::partition_master} { lappend names [get_full_name $cell] }
  }
  return [lsort -dictionary $names]
}

# CLOCK SINKS
# Every edge-triggered register clock pin, SRAM clock pins included. Clock
# gates and lock-up latches are no sinks, nor are the spare flops (spare_*
# at either level), whose clock pins are tied until an ECO connects them.
# Every flop of the kit in use captures on the rising edge, and a
# falling-edge flop stops the scripts rather than be timed against the wrong
# edge.
proc clock_sinks {} {
  set sinks {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[regexp {(^|/)spare_[^/]*/[^/]+$} [get_full_name $pin]]} { continue }
    lappend sinks $pin
  }
  foreach pin $sinks {
    if {[regexp {^S?DFFL} [get_property [get_cells -of_objects $pin] ref_name]]} {
      error "[get_full_name $pin] is a falling-edge sink, which these scripts don't time"
    }
  }
  if {[llength $sinks] == 0} { error "no clock sinks found" }
  return $sinks
}

# ROOT GATES
# Each copy's clock pin is driven by its root clock gate in the top, directly
# or through clock buffers that the tree builder put after it. Returns the
# gate's output pin and the masters of the buffers between.
proc net_driver {net} {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] != "output"} { continue }
    return $pin
  }
  return ""
}

proc root_gate {instance} {
  set gate_out [net_driver [get_nets -of_objects [get_pins $instance/clk_core]]]
  set buffers {}
  while {$gate_out != "" && ![string match ICG* [get_property [get_cells -of_objects $gate_out] ref_name]]} {
    set cell [get_cells -of_objects $gate_out]
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1 || [llength $buffers] >= 8} { set gate_out ""; break }
    lappend buffers [get_property $cell ref_name]
    set gate_out [net_driver [get_nets -of_objects $inputs]]
  }
  if {$gate_out == ""} { error "the clock pin of $instance is not driven by a clock gate" }
  return [list $gate_out $buffers]
}

# The SDC drives clk_core through a cell whose delay into the pin is in every
# arrival that the timer reports. It is read off the launch of the worst path
# from the given clock pins, so that a figure can count from the pin itself.
proc clock_port_arrival {from} {
  with_output_to_variable text [list report_checks -path_delay max -from $from -format full_clock -digits 3]
  if {![regexp {(-?[0-9.]+)\s+\^\s+clk_core \(in\)} $text -> arrival]} { error "no arrival at clk_core in:\n$text" }
  return $arrival
}

# With ideal clocks every sink stands at the SDC's ideal latency, which is
# taken as 0 (the arrival that the timer keeps at a clock pin then still
# holds the wire and cell delays, and means nothing).
proc rise_arrival {pin {kind max}} {
  if {[setting CLOCKS propagated] != "propagated"} { return 0.0 }
  set value [get_property $pin arrival_${kind}_rise]
  if {![string is double -strict $value] || [string match -nocase *inf* $value]} {
    error "no clock arrival at [get_full_name $pin]: $value"
  }
  return $value
}

# Midway between the early and the late arrival, which takes the derates out
# of a latency in the same way at both levels
proc mid_arrival {pin} {
  return [expr {([rise_arrival $pin max] + [rise_arrival $pin min]) / 2.0}]
}

# A partition's clock pin is hierarchical in the flat netlist and has no
# timing node. Its one load inside the partition, the entry buffer about
# 2 um from the pin, stands in for it; the partition's own run puts under
# 0.1 ps of wire between the two.
proc clock_pin_load {instance} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets $instance/clk_core]] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] != "input"} { continue }
    lappend loads $pin
  }
  if {[llength $loads] != 1} { error "the clock pin of $instance reaches [llength $loads] cells, where one is expected" }
  return [lindex $loads 0]
}

proc clock_arrival {pin kind} {
  if {$kind == "mid"} { return [mid_arrival $pin] }
  return [rise_arrival $pin $kind]
}

# {pin latency} of each sink below an instance path ("" for the whole design,
# from its clock port), with late (max) or mid arrivals
proc sink_latencies {sinks instance {kind max}} {
  set origin [expr {$instance == "" ? 0.0 : [clock_arrival [clock_pin_load $instance] $kind]}]
  set found {}
  foreach pin $sinks {
    set name [get_full_name $pin]
    if {$instance != "" && ![string match "$instance/*" $name]} { continue }
    lappend found $name [expr {[clock_arrival $pin $kind] - $origin}]
  }
  return $found
}

proc verdict {pass} {
  return [expr {$pass ? "PASS" : "FAIL"}]
}
