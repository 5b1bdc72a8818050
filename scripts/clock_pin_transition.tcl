source [file join [file dirname [info script]] timing_load.tcl]
source [file join [file dirname [info script]] partition_latency_procs.tcl]

# CLOCK PIN TRANSITION
# The top's routed layout with the partition as its Liberty view, so that each
# copy's clock pin is a pin of the timer, in mission mode. The tree is the
# same in shift.
set corner [setting CORNER]
load_design $corner
set stated [expr {[setting CLOCK_LATENCY_FILE none] == "none" ? "" : [stated_transition]}]
set failed 0
foreach instance [partition_instances] {
  set pin [get_pins $instance/clk_core]
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    error "no transition at $instance/clk_core: $rise $fall"
  }
  set arrival [mid_arrival $pin]
  if {$stated == ""} {
    puts [format "TRANSITION %s %s rise %.1f fall %.1f ps, clock arrival %.1f ps" $corner $instance $rise $fall $arrival]
  } else {
    set ok [expr {$rise <= $stated}]
    if {!$ok} { set failed 1 }
    puts [format "%s clock_pin_transition %s %s rise %.1f fall %.1f ps, stated %.1f ps" \
      [verdict $ok] $corner $instance $rise $fall $stated]
  }
}
puts "END clock_pin_transition $corner [verdict [expr {!$failed}]]"
if {$failed} { exit 1 }
