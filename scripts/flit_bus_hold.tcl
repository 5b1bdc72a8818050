source [file join [file dirname [info script]] analysis_procs.tcl]

# HOLD ACROSS THE ABUTTED FLIT BUSES
# Both levels flat with their extraction, at one corner. In func, for each
# partition copy and each bus, the worst hold path and the spread of clock
# arrivals over every endpoint the bus reaches, with the hold buffers on
# those paths. In shift, the hold of each lock-up latch at a level crossing,
# into the latch and from it into the partition.
set mode [setting MODE]
set corner [setting CORNER]
set hold_prefix [setting HOLD_PREFIX hold]

load_analysis $corner

# Clock arrival at the clock pin of the cell that holds a path's end
proc cell_clock_arrival {pin side} {
  set name [get_full_name $pin]
  set cell [file dirname $name]
  foreach clock_pin {CLK clk} {
    set found [get_pins -quiet $cell/$clock_pin]
    if {[llength $found]} {
      set value [get_property $found arrival_${side}_rise]
      if {[string is double -strict $value]} { return $value }
    }
  }
  return ""
}

proc lib_cell_area {cell} {
  set lib_cell [lindex [get_lib_cells */[get_property $cell ref_name]] 0]
  if {$lib_cell == ""} { error "no library cell for [get_full_name $cell]" }
  return [get_property $lib_cell area]
}

# Every endpoint's worst hold path through the pins: clock arrival spread at
# both ends and the hold buffers met on the way, by level.
proc bus_paths {pins instance} {
  set paths [find_timing_paths -path_delay min -through $pins -group_path_count 100000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  if {[llength $paths] == 0} { error "no hold path through [get_full_name [lindex $pins 0]] and the rest" }
  # Every path is read before any arrival is asked for, because the timer
  # frees the path objects when it searches again.
  set starts {}
  set ends {}
  set buffers [dict create]
  foreach path $paths {
    lappend starts [get_property $path startpoint]
    lappend ends [get_property $path endpoint]
    foreach point [get_property $path points] {
      set cell [file dirname [get_full_name [get_property $point pin]]]
      if {[string match "$::hold_prefix*" [file tail $cell]] && ![dict exists $buffers $cell]} {
        dict set buffers $cell [expr {[string match "$instance/*" $cell] ? "partition" : "top"}]
      }
    }
  }
  set count [llength $paths]
  set ports [llength [lsearch -all -inline -not [lmap end $ends {get_property $end is_port}] 0]]
  set launch {}
  set capture {}
  foreach start $starts end $ends {
    set value [cell_clock_arrival $start min]
    if {$value != ""} { lappend launch $value }
    set value [cell_clock_arrival $end max]
    if {$value != ""} { lappend capture $value }
  }
  set hold_count [dict create top 0 partition 0]
  set area [dict create top 0.0 partition 0.0]
  dict for {cell level} $buffers {
    dict incr hold_count $level
    dict set area $level [expr {[dict get $area $level] + [lib_cell_area [get_cells $cell]]}]
  }
  return [list $count $ports $launch $capture $hold_count $area]
}

proc spread {values} {
  if {![llength $values]} { return "- -" }
  return "[ps [tcl::mathfunc::min {*}$values]] [ps [tcl::mathfunc::max {*}$values]]"
}

if {$mode == "func"} {
  set buses {
    flit_in {flit_in_data* flit_in_valid}
    flit_in_offer {flit_in_offer}
    flit_out {flit_out_data* flit_out_valid}
    flit_out_ready {flit_out_ready}
  }
  foreach instance [partition_instances] {
    foreach {bus patterns} $buses {
      set pins {}
      foreach pattern $patterns { lappend pins {*}[copy_pins $instance $pattern] }
      lassign [worst_through min $pins] slack start end launch capture
      lassign [bus_paths $pins $instance] endpoints ports launches captures count area
      puts [format "BUS %s %s %s %s worst %s launch %s capture %s endpoints %d ports %d launch_range %s\
 register_capture_range %s hold_top %d %.3f hold_partition %d %.3f from %s to %s" $mode $corner $instance $bus \
        [ps $slack] [ps $launch] [ps $capture] $endpoints $ports [spread $launches] [spread $captures] \
        [dict get $count top] [dict get $area top] \
        [dict get $count partition] [dict get $area partition] $start $end]
    }
  }
} else {
  # One latch at each entry of a top chain into a partition copy
  set latches [get_cells -quiet scan_lockup_*]
  if {[llength $latches] == 0} { error "no lock-up latches (scan_lockup_*) found" }
  foreach latch [lsort -dictionary [lmap cell $latches {get_full_name $cell}]] {
    if {![regexp {^scan_lockup_(\d+)_(\S+)$} $latch -> chain instance]} { error "unread latch name $latch" }
    lassign [worst_through min [get_pins $latch/D]] slack_in start_in end_in launch_in capture_in
    lassign [worst_through min [get_pins $instance/scan_in\[$chain\]]] slack_out start_out end_out launch_out capture_out
    puts [format "LOCKUP %s %s chain %s %s into %s launch %s capture %s from %s, out %s launch %s capture %s to %s" \
      $mode $corner $chain $instance [ps $slack_in] [ps $launch_in] [ps $capture_in] $start_in \
      [ps $slack_out] [ps $launch_out] [ps $capture_out] $end_out]
  }
}
