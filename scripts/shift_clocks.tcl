source [file join [file dirname [info script]] timing_load.tcl]

# SHIFT CLOCKS
# One level's layout read with its shift SDC. Every flop, latch and SRAM clock pin, and at the top each
# partition's clock pin, must see the clock edge, and the timer must find no unconstrained endpoint. Spare
# flops are left out, because their clock pins are tied until an ECO connects them.
set level [setting LEVEL]
load_design
set failed 0

proc has_arrival {pin} {
  foreach kind {max min} {
    set value [get_property $pin arrival_${kind}_rise]
    if {![string is double -strict $value] || [string match -nocase *inf* $value]} { return 0 }
  }
  return 1
}

# CLOCK PINS
set kinds [dict create]
set spares 0
foreach {register_kind pins} [list flop [all_registers -edge_triggered -clock_pins] latch [all_registers -level_sensitive -clock_pins]] {
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[regexp {(^|/)spare_[^/]*/[^/]+$} $name]} { incr spares; continue }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set kind $register_kind
    if {[lsearch -exact $timing_macros $master] >= 0} { set kind SRAM }
    if {$master == $partition_master} { set kind partition }
    dict set kinds $name $kind
  }
}
# A partition read as its Liberty view is no register of the timer, so its clock pin is added by name.
foreach instance [partition_instances] {
  dict set kinds [get_full_name [get_pins $instance/clk_core]] partition
}
if {[dict size $kinds] == 0} { error "no register clock pins found in $level" }

set counts [dict create]
set missing [dict create]
set unclocked {}
foreach {name kind} $kinds {
  dict incr counts $kind
  if {![has_arrival [get_pins $name]]} {
    dict incr missing $kind
    lappend unclocked $name
  }
}
set summary [join [lmap {kind count} $counts {
  format "%s %d/%d" $kind [expr {[dict exists $missing $kind] ? [dict get $missing $kind] : 0}] $count
}] ", "]
if {[llength $unclocked]} {
  set failed 1
  puts "FAIL shift_clocks $level [llength $unclocked] of [dict size $kinds] clock pins have no clock edge ($summary unclocked)"
  foreach name [lrange $unclocked 0 9] { puts "  no clock: $name" }
} else {
  puts "PASS shift_clocks $level every one of [dict size $kinds] clock pins has the clock edge ($summary unclocked), $spares spare flops left out"
}

# DATA PINS
# Every line that check_setup writes counts, listed or stated, so a report that can't be read fails too.
with_output_to_variable report { check_setup -unconstrained_endpoints -verbose }
set listed {}
set stated 0
set other {}
foreach line [split $report \n] {
  if {[string trim $line] == ""} { continue }
  if {[string is space [string index $line 0]]} {
    lappend listed [string trim $line]
  } elseif {[regexp {(\d+) unconstrained endpoint} $line -> count]} {
    set stated [expr {max($stated, $count)}]
  } else {
    lappend other $line
  }
}
set registers 0
foreach name $listed {
  if {![llength [get_ports -quiet $name]]} { incr registers }
}
set count [expr {max([llength $listed], $stated)}]
if {$count || [llength $other]} {
  set failed 1
  puts "FAIL shift_constrained $level $count unconstrained endpoints, $registers of them register or macro data pins"
  foreach name [lrange $listed 0 9] { puts "  unconstrained: $name" }
  foreach line [lrange $other 0 9] { puts "  unread: $line" }
} else {
  puts "PASS shift_constrained $level no unconstrained endpoint"
}

puts "END shift_clocks $level [verdict [expr {!$failed}]]"
if {$failed} { exit 1 }
