# SHARED BY THE ANALYSIS SCRIPTS
source [file join [file dirname [info script]] timing_load.tcl]

# The top from its hand-off views: its layout netlist and SPEF, with each
# partition copy read as the partition's Liberty view of the same corner.
proc load_views {corner} {
  if {[setting PARTITION_LIB_$corner none] == "none"} { error "PARTITION_LIB_$corner is not set" }
  read_corner_liberty $corner
  read_verilog [setting TOP_NETLIST]
  link_design d2d_adapter
  set ::clock_tree_built 1
  read_sdc [setting SDC]
  if {![file exists [setting TOP_SPEF]]} { error "TOP_SPEF [setting TOP_SPEF] does not exist" }
  read_spef $::env(TOP_SPEF)
  set_propagated_clock [all_clocks]
}

# A flat session that found the partition's Liberty would time the views
# under the flat label, and the other way round, so each checks what it read.
proc load_analysis {corner} {
  set view [setting VIEW flat]
  if {$view == "views"} {
    load_views $corner
  } else {
    load_design $corner
  }
  set copies [partition_instances]
  if {[llength $copies] != 4} { error "expected four partition copies, found [llength $copies]" }
  foreach instance $copies {
    set hierarchical [get_property [get_cells $instance] is_hierarchical]
    if {$hierarchical != ($view == "flat")} { error "$instance is read [expr {$hierarchical ? "flat" : "as a view"}] in a $view session" }
  }
}

proc ps {value} { return [format %.1f $value] }

# Pins of one bus of a partition copy, or of the whole copy
proc copy_pins {instance pattern} {
  set pins [get_pins -quiet $instance/$pattern]
  if {[llength $pins] == 0} { error "no pins $instance/$pattern" }
  return $pins
}

# The worst path of a kind (max or min) through a set of pins, as
# {slack startpoint endpoint launch capture}. The clock arrivals at both ends
# are read from the path report: launch is the arrival at the launching
# register's clock pin, capture the arrival at the capturing clock pin (or at
# the reference register of an output budget), before uncertainty and
# pessimism removal.
proc worst_through {kind pins} {
  set paths [find_timing_paths -path_delay $kind -through $pins -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} { error "no $kind path through [get_full_name [lindex $pins 0]] and the rest" }
  # The path objects are freed by the next search or report, so they are read first.
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  with_output_to_variable text [list report_checks -path_delay $kind -through $pins -format full_clock -digits 3]
  lassign [path_clocks $text $start] launch capture
  return [list $slack $start $end $launch $capture]
}

proc path_clocks {text start} {
  set lines [split $text \n]
  set split [lsearch -glob $lines "*data arrival time*"]
  if {$split < 0} { error "no arrival in the path report:\n$text" }
  set launch ""
  set previous ""
  foreach line [lrange $lines 0 $split] {
    if {![regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[v^]\s} $line -> time]} { continue }
    if {[string first " $start " "$line "] >= 0} { set launch $previous; break }
    set previous $time
  }
  set capture ""
  set previous ""
  foreach line [lrange $lines $split+1 end] {
    if {[regexp {clock uncertainty|clock reconvergence pessimism|library (setup|hold) time|output external delay} $line]} {
      set capture $previous
      break
    }
    if {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[v^]\s} $line -> time]} { set previous $time }
  }
  if {$launch == "" || $capture == ""} { error "clock arrivals not found in the path report:\n$text" }
  return [list $launch $capture]
}
