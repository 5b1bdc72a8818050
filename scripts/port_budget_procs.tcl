# PORT BUDGETS
# The partition's [[timing.port]] entries (PORT_BUDGETS, its sign-off TOML) in ps: a list of
# {pattern input_min input_max output_min output_max}, "" where the entry gives no figure.
# The partition's SDC states the same figures; the first entry whose name matches a port binds. An entry
# with modes binds only in those modes.
proc read_port_budgets {file} {
  set mode [setting MODE]
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set budgets {}
  set entry ""
  foreach line [concat $lines {{[end]}}] {
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line == ""} { continue }
    if {[string match {\[*} $line]} {
      if {$entry != ""} {
        if {![dict exists $entry name]} { error "a \[\[timing.port\]\] entry in $file has no name" }
        if {![dict exists $entry modes] || $mode in [dict get $entry modes]} {
          lappend budgets [list [dict get $entry name] {*}[dict get $entry input] {*}[dict get $entry output]]
        }
      }
      set entry [expr {$line == {[[timing.port]]} ? {input {"" ""} output {"" ""}} : ""}]
      continue
    }
    if {$entry == ""} { continue }
    if {![regexp {^(\w+)\s*=\s*(.*)$} $line -> key value]} { error "unread line in $file: $line" }
    switch $key {
      name {
        if {![regexp {^"([^"]+)"$} $value -> name]} { error "unread line in $file: $line" }
        dict set entry name $name
      }
      input_ns - output_ns {
        if {![regexp {^\[\s*([0-9.]+)\s*,\s*([0-9.]+)\s*\]$} $value -> low high]} { error "unread line in $file: $line" }
        dict set entry [string map {_ns ""} $key] [list [expr {1000.0 * $low}] [expr {1000.0 * $high}]]
      }
      modes {
        if {![regexp {^\[\s*("\w+"\s*,?\s*)+\]$} $value]} { error "unread line in $file: $line" }
        dict set entry modes [regexp -all -inline {\w+} $value]
      }
      driver - load_ff - optional { }
      default { error "budget form '$key' in $file is not read by this check: $line" }
    }
  }
  if {![llength $budgets]} { error "no \[\[timing.port\]\] entries in $file" }
  return $budgets
}

proc port_budget {budgets port} {
  foreach budget $budgets {
    if {[string match [lindex $budget 0] $port]} { return $budget }
  }
  return ""
}

# Leaf pins of a boundary net, inside the copy or outside it
proc boundary_pins {pin side direction} {
  set instance [file dirname [get_full_name $pin]]
  set net [expr {$side == "inside" ? [get_nets -quiet [get_full_name $pin]] : [get_nets -quiet -of_objects $pin]}]
  set found {}
  if {$net == ""} { return $found }
  foreach leaf [get_pins -quiet -of_objects $net] {
    if {[get_property $leaf is_hierarchical]} { continue }
    if {[get_property $leaf direction] != $direction} { continue }
    set inside [string match "$instance/*" [get_full_name $leaf]]
    if {$inside == ($side == "inside")} { lappend found $leaf }
  }
  return $found
}

# Output ports of the top on the outside net of a boundary pin, which a copy's output may drive with no
# cell of the top between
proc boundary_ports {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net == ""} { return {} }
  set found {}
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] == "output"} { lappend found $port }
  }
  return $found
}

# A timing property, or "" where the pin has none (a constant, or no path in this mode)
proc timing_value {pin property} {
  set value [get_property $pin $property]
  if {[string match -nocase *inf* $value]} { return "" }
  if {[string is double -strict $value]} {
    # The timer marks a missing arrival with a huge value on some pins.
    if {abs($value) >= 1e20} { return "" }
    return $value
  }
  error "unread $property at [get_full_name $pin]: $value"
}

# Extreme of a property over pins and both edges: max or min, "" if none is timed
proc extreme {pins properties which} {
  set best ""
  foreach pin $pins {
    foreach property $properties {
      set value [timing_value $pin $property]
      if {$value == ""} { continue }
      if {$best == "" || ($which == "max" ? $value > $best : $value < $best)} { set best $value }
    }
  }
  return $best
}

# Required time for setup (max) or hold (min) where the net leaves its driver, counted back from the
# loads on one side of the pin and the top's output ports on the net. A setup requirement is slack plus
# arrival on the same edge, less the wire from the driver (the difference of the two arrivals). A hold
# requirement is arrival less slack, taken at the load with no credit for the wire.
proc driver_required {driver loads ports kind} {
  set best ""
  foreach load $loads {
    foreach edge {rise fall} {
      set slack [timing_value $load slack_${kind}_$edge]
      set arrival [timing_value $load arrival_${kind}_$edge]
      if {$slack == "" || $arrival == ""} { continue }
      if {$kind == "max"} {
        set start [timing_value $driver arrival_max_$edge]
        if {$start == ""} { continue }
        set required [expr {$slack + $start}]
        if {$best == "" || $required < $best} { set best $required }
      } else {
        set required [expr {$arrival - $slack}]
        if {$best == "" || $required > $best} { set best $required }
      }
    }
  }
  # A port has no arrival property, so its hold requirement is read from the worst hold path to it.
  foreach port $ports {
    foreach edge {rise fall} {
      if {$kind == "max"} {
        set slack [timing_value $port slack_max_$edge]
        set start [timing_value $driver arrival_max_$edge]
        if {$slack == "" || $start == ""} { continue }
        set required [expr {$slack + $start}]
        if {$best == "" || $required < $best} { set best $required }
      } else {
        set paths [find_timing_paths -path_delay min -${edge}_to $port -group_path_count 1 -endpoint_path_count 1]
        if {![llength $paths]} { continue }
        set required [get_property [lindex [get_property [lindex $paths 0] points] end] required]
        if {![string is double -strict $required] || abs($required) >= 1e20} {
          error "unread hold requirement at [get_full_name $port]: $required"
        }
        if {$best == "" || $required > $best} { set best $required }
      }
    }
  }
  return $best
}

# PORT BUDGET CHECK
# Every copy's boundary pins against the partition's budgets, counted from the copy's mean clock arrival
# at its sinks as its SDC counts them. For setup the timer takes a reference pin's late arrival, for
# inputs and outputs alike (an output's setup requirement is read at 522 ps where the reference pin's
# early arrival is 452 ps), and for an input's hold its early arrival; the check takes the copy's late
# and early means the same way, and the late mean for an output's hold, the safe side.
# A boundary pin has no timing node in the flat netlist, so each figure is read at the end of the net
# that errs to the safe side: an input's latest arrival at its loads inside the copy and its earliest at
# its driver in the top; an output's setup requirement back at its driver inside the copy (the top's
# wire counted in full), its hold requirement at its loads in the top or at the top's output port that
# it drives (no credit for that wire).
# Kind max checks setup (input arrival, output path within the budget), kind min checks hold. Groups in
# untimed_groups may have pins with no path in the mode; groups in note_groups are printed, not judged.
# Returns whether every judged group holds, and the tightest judged group over the copies as
# {slack instance group port}, or "" where none was timed.
proc report_port_budgets {budgets sinks kind untimed_groups note_groups} {
  set mode [setting MODE]
  set corner [setting CORNER]
  set check [expr {$kind == "max" ? "setup" : "hold"}]
  set period [get_property [get_clocks clk_core] period]
  set uncertainty [dict get $::clock_uncertainty $check]
  set pass 1
  set tightest ""
  foreach instance [partition_instances] {
    set mean {}
    foreach bound {min max} {
      set values {}
      set total 0
      foreach pin $sinks {
        if {![string match "$instance/*" [get_full_name $pin]]} { continue }
        incr total
        set value [timing_value $pin arrival_${bound}_rise]
        if {$value != ""} { lappend values $value }
      }
      if {!$total || [llength $values] != $total} {
        error "no clock arrival at [expr {$total - [llength $values]}] of $total sinks of $instance"
      }
      dict set mean $bound [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    puts [format "NOTE port_budget %s %s %s mean clock early %.1f late %.1f ps over %d of %d sinks" \
      $mode $corner $instance [dict get $mean min] [dict get $mean max] [llength $values] $total]

    array unset pins
    array unset unread
    array unset untimed
    array unset worst
    foreach pin [get_pins $instance/*] {
      set port [file tail [get_full_name $pin]]
      if {$port == "clk_core"} { continue }
      set direction [get_property $pin direction]
      set budget [port_budget $budgets $port]
      if {$budget == ""} { error "no budget entry for $instance/$port" }
      lassign $budget group input_min input_max output_min output_max
      foreach count {pins unread untimed} {
        if {![info exists ${count}($group)]} { set ${count}($group) 0 }
      }
      incr pins($group)

      if {$direction == "input"} {
        if {$input_max == ""} { error "$instance/$port is an input and $group gives no input budget" }
        set loads [boundary_pins $pin inside input]
        if {![llength $loads]} { incr unread($group); continue }
        if {$kind == "max"} {
          set limit $input_max
          set leaf [lindex $loads 0]
          set arrival [extreme $loads {arrival_max_rise arrival_max_fall} max]
          set use [expr {$arrival == "" ? "" : $arrival - [dict get $mean max]}]
          set slack [expr {$use == "" ? "" : $limit - $use}]
        } else {
          set limit $input_min
          set drivers [boundary_pins $pin outside output]
          if {![llength $drivers]} { error "no driver of $instance/$port in the top" }
          set leaf [lindex $drivers 0]
          set arrival [extreme $drivers {arrival_min_rise arrival_min_fall} min]
          set use [expr {$arrival == "" ? "" : $arrival - [dict get $mean min]}]
          set slack [expr {$use == "" ? "" : $use - $limit}]
        }
        set what "input arrival"
      } else {
        if {$output_max == ""} { error "$instance/$port is an output and $group gives no output budget" }
        set drivers [boundary_pins $pin inside output]
        set loads [boundary_pins $pin outside input]
        set outputs [boundary_ports $pin]
        if {[llength $drivers] != 1} { error "$instance/$port has [llength $drivers] drivers inside the copy" }
        if {![llength $loads] && ![llength $outputs]} { error "$instance/$port reaches no cell or port in the top" }
        set leaf [lindex $drivers 0]
        set required [driver_required $leaf $loads $outputs $kind]
        if {$kind == "max"} {
          # The partition's SDC requires the data at the pin a period after the mean clock, less the
          # output budget and the uncertainty.
          set limit $output_max
          set use [expr {$required == "" ? "" : $period + [dict get $mean max] - $uncertainty - $required}]
          set slack [expr {$use == "" ? "" : $limit - $use}]
        } else {
          set limit $output_min
          set use [expr {$required == "" ? "" : [dict get $mean max] + $uncertainty - $required}]
          set slack [expr {$use == "" ? "" : $use - $limit}]
        }
        set what "output path"
      }
      if {$slack == ""} { incr untimed($group); continue }
      if {![info exists worst($group)] || $slack < [lindex $worst($group) 0]} {
        set worst($group) [list $slack $port $what $use $limit [get_full_name $leaf]]
      }
    }

    foreach budget $budgets {
      set group [lindex $budget 0]
      if {$group == "clk_core"} { continue }
      if {![info exists pins($group)]} {
        puts "FAIL port_budget $mode $corner $check $instance $group: no pin of the copy matches it"
        set pass 0
        continue
      }
      set counts "$pins($group) pins"
      if {$unread($group)} { append counts ", $unread($group) unread in the copy" }
      if {$untimed($group)} { append counts ", $untimed($group) untimed" }
      # Pins with no path in this mode are a section that could not be computed, unless the mode
      # names the group.
      set ok [expr {!$untimed($group) || $group in $untimed_groups}]
      if {![info exists worst($group)]} {
        set label [expr {$group in $note_groups ? "NOTE" : [verdict $ok]}]
        puts "$label port_budget $mode $corner $check $instance $group: no timed pin ($counts)"
      } else {
        lassign $worst($group) slack port what use limit leaf
        if {$slack < 0} { set ok 0 }
        if {!($group in $note_groups) && ($tightest == "" || $slack < [lindex $tightest 0])} {
          set tightest [list $slack $instance $group $port]
        }
        set label [expr {$group in $note_groups ? "NOTE" : [verdict $ok]}]
        puts [format "%s port_budget %s %s %s %s %s: worst %s (%s) slack %.1f ps, %.1f against %g ps (%s)" \
          $label $mode $corner $check $instance $group $port $what $slack $use $limit $counts]
        if {$slack < 0} {
          report_checks -path_delay $kind -through [get_pins $leaf] -fields {slew cap} -digits 1
        }
      }
      if {!$ok && !($group in $note_groups)} { set pass 0 }
    }
  }
  return [list $pass $tightest]
}
