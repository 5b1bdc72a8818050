source [file join [file dirname [info script]] setup.tcl]
set finish_script [file normalize [info script]]

# CLOCK PIN TRANSITION
# The rising edge that the top's root gate and its net deliver to each copy's clock pin, read in the top's
# routed layout with extraction, is at worst 25.2, 16.8 and 12.6 ps at SS, TT and FF (u_module0; the
# other copies 12.6 to 22.4, 8.2 to 14.8 and 6.0 to 11.0). The stated figure is that worst edge rounded
# up to the next 5 ps, so that a rebuilt top tree stays within it. A copy with a sharper edge comes in
# about 0.4 ps earlier for each ps of edge.
set clock_pin_transition {SS 30 TT 20 FF 15}

# WRITTEN LATENCY, ONE CORNER
# A session of its own for each corner, started at the end of this stage. The clock port gets the stated
# transition in place of the SDC's driving cell, so that the latency counts from the pin itself.
if {[info exists ::env(LATENCY_CORNER)]} {
  set corner $::env(LATENCY_CORNER)
  load_stage 6_final $corner
  read_spef $out_dir/${design}_$corner.spef

  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {
    if {"clk_core" in [lmap port [lindex $args end] {get_full_name $port}]} { return }
    sdc_set_driving_cell {*}$args
  }
  load_constraints_after_tree $::env(SDC) none
  set transition [dict get $clock_pin_transition $corner]
  set_input_transition $transition [get_ports clk_core]

  set block [ord::get_db_block]
  set groups {registers {} macros {}}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set inst [$block findInst [file dirname $name]]
    if {[string match ICG* [[$inst getMaster] getName]]} { continue }
    if {[string match spare_* [$inst getName]]} { continue }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} { error "no clock arrival at $name" }
    dict lappend groups [expr {[[$inst getMaster] isBlock] ? "macros" : "registers"}] [expr {($early + $late) / 2.0}]
  }
  dict set groups all [concat [dict get $groups registers] [dict get $groups macros]]

  set entry_wire {}
  foreach pin [get_pins -of_objects [get_nets clk_core]] {
    if {[get_property $pin direction] != "input"} { continue }
    lappend entry_wire [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  }
  if {[llength $entry_wire] != 1} { error "clk_core reaches [llength $entry_wire] cells, where one is expected" }

  set out [open $out_dir/reports/clock_latency_$corner.txt w]
  puts $out [format "%s transition 1 %.1f %.1f %.1f 0.0" $corner $transition $transition $transition]
  foreach group {registers macros all} {
    set values [dict get $groups $group]
    if {![llength $values]} { error "no $group clock pins" }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $out [format "%s %s %d %.1f %.1f %.1f %.1f" $corner $group [llength $values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $low $high [expr {$high - $low}]]
  }
  close $out
  puts [format "LATENCY %s clock pin to its one load %.2f ps of wire" $corner [lindex $entry_wire 0]]
  exit
}

source $flow_dir/common/finish.tcl

# CLOCK LATENCY FOR THE TOP
# The lines above come from the two-corner session with the SDC's driving cell on the clock port. The
# hand-off file is written again from one session a corner: with several corners loaded a figure can
# take another corner's delays.
puts "LATENCY hand-off file from one session a corner, at the stated clock pin transition"
set handoff [list "# corner group count mean_ps min_ps max_ps spread_ps" \
  "# Mean latency from the clock pin to every register and SRAM clock pin, midway between the early and late" \
  "# arrivals, with the rising transition of the corner's transition line at the pin."]
foreach corner {SS TT FF} {
  set ::env(LATENCY_CORNER) $corner
  set log [exec [info nameofexecutable] -exit $finish_script 2>@1]
  unset ::env(LATENCY_CORNER)
  foreach line [split $log \n] {
    if {[string match LATENCY* $line]} { puts $line }
  }
  set channel [open $out_dir/reports/clock_latency_$corner.txt]
  foreach line [split [string trim [read $channel]] \n] {
    lappend handoff $line
    puts "LATENCY $line"
  }
  close $channel
}
set out [open $out_dir/clock_latency.txt w]
puts $out [join $handoff \n]
close $out
