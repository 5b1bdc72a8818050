source [file join [file dirname [info script]] timing_load.tcl]
source [file join [file dirname [info script]] partition_latency_procs.tcl]
source [file join [file dirname [info script]] port_budget_procs.tcl]

# FLAT TIMING
# Both levels in one netlist, one mode (its SDC) and one corner (SS or FF)
# a session. Setup and hold are reported at the corner.
set mode [setting MODE]
set corner [setting CORNER]
set budgets [read_port_budgets [setting PORT_BUDGETS]]

# The port budgets need the clock's uncertainty, which the timer doesn't
# report, so it is kept as the SDC sets it.
set clock_uncertainty {setup 0.0 hold 0.0}
rename set_clock_uncertainty sdc_set_clock_uncertainty
proc set_clock_uncertainty {args} {
  set checks {setup hold}
  set value ""
  foreach arg [lrange $args 0 end-1] {
    switch -glob -- $arg {
      -setup { set checks setup }
      -hold { set checks hold }
      -* { error "set_clock_uncertainty $arg is not read by the port budget check" }
      default { set value $arg }
    }
  }
  if {![string is double -strict $value]} { error "unread set_clock_uncertainty $args" }
  foreach check $checks { dict set ::clock_uncertainty $check $value }
  sdc_set_clock_uncertainty {*}$args
}
load_design $corner

# Each check prints PASS or FAIL with its key and figure, and the session ends with an END line, so that a
# session that stopped early is told apart from one whose checks failed.
set failed 0

# TYPICAL-ONLY MACROS
# The SRAMs have one Liberty view for every corner, so each instance must carry the larger derate, early and
# late. It is read off the instance's clock-to-output arc: the rise arrivals at its first output bit, less
# those at its clock pin, against the arc's delay from the Liberty view.
foreach master $timing_macros {
  set instances [get_cells -quiet -hierarchical -filter "ref_name == $master"]
  if {![llength $instances]} { error "no instance of $master" }
  set short {}
  set least ""
  foreach cell $instances {
    set name [get_full_name $cell]
    # By port, since the instance names hold brackets that a pattern would read
    set clock ""
    set output ""
    foreach pin [get_pins -of_objects $cell] {
      switch -exact -- [get_property $pin lib_pin_name] {
        clk { set clock $pin }
        rd_out[0] { set output $pin }
      }
    }
    if {$clock == "" || $output == ""} { error "no clk or rd_out\[0\] pin on $name" }
    set arc [get_timing_edges -from $clock -to $output]
    if {[llength $arc] != 1} { error "no clock-to-output arc on $name" }
    set library [get_property $arc delay_max_rise]
    set delays {}
    foreach kind {max min} {
      set from [get_property $clock arrival_${kind}_rise]
      set to [get_property $output arrival_${kind}_rise]
      if {![string is double -strict $from] || ![string is double -strict $to] || [string match -nocase *inf* "$from $to"]} {
        error "no $kind arrival on the clock-to-output arc of $name"
      }
      dict set delays $kind [expr {$to - $from}]
    }
    # In hundredths of a percent, since the timer keeps arrivals in single precision
    set late [expr {round(10000.0 * ([dict get $delays max] / $library - 1.0)) / 100.0}]
    set early [expr {round(10000.0 * (1.0 - [dict get $delays min] / $library)) / 100.0}]
    set derate [expr {min($late, $early)}]
    if {$least == "" || $derate < [lindex $least 0]} { set least [list $derate $name $late $early] }
    if {![meets_goal macro_derate $late] || ![meets_goal macro_derate $early]} { lappend short $name }
  }
  lassign $least derate name late early
  set ok [expr {![llength $short]}]
  if {!$ok} { set failed 1 }
  puts [format "%s macro_derate %s %s %s %d of %d instances short, least %s late %.1f %% early %.1f %% on clk to rd_out\[0\] (%.1f ps in Liberty), %s" \
    [verdict $ok] $mode $corner $master [llength $short] [llength $instances] $name $late $early $library [goal_text macro_derate]]
}
set worst {}
foreach {kind check} {max setup min hold} {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $kind]]
  # With no path timed the timer gives an infinite slack, which would pass.
  if {abs($wns) >= 1e6} { error "no $check path is timed in $mode at $corner" }
  puts [format "FLAT %s %s %s wns %.1f ps tns %.1f ps" $mode $corner $check $wns $tns]
  dict set worst $check $wns
}
set ok [expr {[dict get $worst setup] >= 0 && [dict get $worst hold] >= 0}]
if {!$ok} { set failed 1 }
puts [format "%s flat_slack %s %s setup %.1f ps hold %.1f ps" [verdict $ok] $mode $corner [dict get $worst setup] [dict get $worst hold]]
if {$mode == "func" && $corner == "SS"} {
  set ok [meets_goal setup_margin_ss [dict get $worst setup]]
  if {!$ok} { set failed 1 }
  puts [format "%s setup_margin_ss %s %s worst setup slack %.1f ps, %s" [verdict $ok] $mode $corner \
    [dict get $worst setup] [goal_text setup_margin_ss]]
}
foreach kind {max min} {
  report_checks -path_delay $kind -fields {slew cap} -digits 1
}

# REGISTER BUS
# The worst path of each slice's register bus, each way, with the repeaters
# on it (regbus_<slice>_<req|rsp>_<bit>_<n>, built by the top's flow to its
# plan), and of the clock request that rides with the request bits. Printed,
# not judged: the flat slack above holds every one of them.
proc reg_bus_path {kind args} {
  set paths [find_timing_paths -path_delay $kind -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {![llength $paths]} { return "" }
  set path [lindex $paths 0]
  set repeaters 0
  foreach ref [get_property $path points] {
    set pin [get_property $ref pin]
    if {[regexp {^regbus_\d_(req|rsp)_\d+_\d+/Y$} [get_full_name $pin]]} { incr repeaters }
  }
  # The path's slack property is in the SDC's time unit (ps) already
  return [list [get_property $path slack] $repeaters [get_full_name [get_property $path endpoint]]]
}
# REG_BUS_SLICES names the slices (all four unless set; the small bad case of the flat check has none).
set reg_bus_slices [expr {[info exists ::env(REG_BUS_SLICES)] ? $::env(REG_BUS_SLICES) : {0 1 2 3}}]
if {$mode == "func"} {
  foreach slice $reg_bus_slices {
    set bus [get_cells -quiet u_slice${slice}.u_reg_bus.*]
    set stage [get_cells -quiet u_slice${slice}.u_reg_stage.*]
    if {![llength $bus] || ![llength $stage]} { error "no register bus or register stage cells of u_slice$slice" }
    set request [get_pins -quiet regbus_${slice}_req_*_0/A]
    set clock_request [get_pins -quiet regbus_${slice}_req_42_0/A]
    foreach {name from to through} [list request $bus $stage {} response $stage $bus {} clock_request $bus {} $clock_request] {
      if {$name == "clock_request" && ![llength $through]} { continue }
      foreach kind {max min} {
        set args {}
        if {[llength $from]} { lappend args -from $from }
        if {[llength $to]} { lappend args -to $to }
        if {[llength $through]} { lappend args -through $through }
        set found [reg_bus_path $kind {*}$args]
        if {$found == ""} { error "no $name path of u_slice$slice timed" }
        lassign $found slack repeaters endpoint
        puts [format "REG_BUS %s %s u_slice%d %s %s slack %.1f ps, %d repeaters on the path, at %s" $mode $corner $slice \
          $name [expr {$kind == "max" ? "setup" : "hold"}] $slack $repeaters $endpoint]
      }
    }
  }
}

# Insertion and skew over every sink of both levels, then each partition copy against its written latency,
# and at SS the trunk to each copy's root gate. These are figures of the tree, so they are taken in mission
# mode.
set sinks [clock_sinks]
if {$mode == "func"} {
  if {![report_insertion $sinks]} { set failed 1 }
  if {![report_skew $sinks]} { set failed 1 }
  if {![report_partition_latency $sinks]} { set failed 1 }
  if {$corner == "SS" && ![report_trunk $sinks]} { set failed 1 }
} else {
  puts "NOTE clock insertion, skew, partition latency and trunk are taken in mission mode only"
}

# PORT BUDGETS
# Setup at SS and hold at FF, in both modes. In func the scan group is printed and not judged: scan_en
# holds every scan flop on D, and the top's SDC takes the paths through scan_in out of this mode; shift
# times them. In shift, SE held at 1 turns every functional capture into a scan capture, so a functional
# output may have no capture there, and only the scan group must be timed whole.
set functional_groups [lsearch -all -inline -not [lmap budget $budgets {lindex $budget 0}] scan_*]
set untimed_groups [dict get [list func {} shift $functional_groups] $mode]
set note_groups [dict get {func {scan_*} shift {}} $mode]
switch $corner {
  SS { set kind max }
  FF { set kind min }
  TT { set kind "" }
  default { error "port budgets are checked at SS and FF, not $corner" }
}
# At TT the session reports slack, the tree and the register bus only: the budgets are judged at the
# corners that bound them, setup at SS and hold at FF.
if {$kind == ""} {
  puts "NOTE port budgets are judged at SS (setup) and FF (hold), not at $corner"
} else {
  lassign [report_port_budgets $budgets $sinks $kind $untimed_groups $note_groups] pass tightest
  if {!$pass} { set failed 1 }
}

# The tightest judged group of any copy must keep the margin, in mission mode.
if {$mode == "func" && $kind != ""} {
  if {$tightest == ""} { error "no port budget group was timed in $mode at $corner" }
  lassign $tightest slack instance group port
  set ok [meets_goal port_budget_margin $slack]
  if {!$ok} { set failed 1 }
  puts [format "%s port_budget_margin %s %s %s tightest %.1f ps at %s %s (%s), %s" [verdict $ok] $mode $corner \
    [expr {$kind == "max" ? "setup" : "hold"}] $slack $instance $group $port [goal_text port_budget_margin]]
}

puts "END flat_timing $mode $corner [verdict [expr {!$failed}]]"
if {$failed} { exit 1 }
