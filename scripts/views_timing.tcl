source [file join [file dirname [info script]] analysis_procs.tcl]

# TOP ON THE PARTITION VIEWS AGAINST FLAT
# One corner and one mode a session. VIEW=views times the top's netlist and
# SPEF with each copy as the partition's Liberty view; VIEW=flat reads both
# levels' netlists and SPEF. Both print the same lines, so the two can be
# set side by side.
set view [setting VIEW]
set mode [setting MODE]
set corner [setting CORNER]
load_analysis $corner

foreach {kind check} {max setup min hold} {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $kind]]
  puts "VIEWS $view $mode $corner $check wns [ps $wns] tns [ps $tns]"
}

# Setup is judged at SS and hold at FF
set kind [expr {$corner == "FF" ? "min" : "max"}]
set check [expr {$kind == "min" ? "hold" : "setup"}]
report_checks -path_delay $kind -format full_clock -digits 1

# Paths through each copy's pins, by bus and in all
set groups {
  flit_in {flit_in_data* flit_in_valid}
  flit_in_offer {flit_in_offer}
  flit_out {flit_out_data* flit_out_valid}
  flit_out_ready {flit_out_ready}
  rx_lane {rx_lane*}
  tx_lane {tx_lane*}
  sideband {sb_*}
  register {reg_*}
  power {pm_* link_* park}
  reset {core_rst_n}
}
foreach instance [partition_instances] {
  foreach {group patterns} $groups {
    set pins {}
    foreach pattern $patterns { lappend pins {*}[copy_pins $instance $pattern] }
    lassign [worst_through $kind $pins] slack start end launch capture
    puts "COPY $view $mode $corner $check $instance $group slack [ps $slack] launch [ps $launch] capture [ps $capture] from $start to $end"
  }
}

# Clock at each copy's pin. In flat timing the pin is hierarchical, so the
# arrival is taken at the driver of its net and the slew at the partition's
# own first clock cell.
foreach instance [partition_instances] {
  if {$view == "views"} {
    set pin [get_pins $instance/clk_core]
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
  } else {
    set net [get_nets -of_objects [get_pins $instance/clk_core]]
    set arrival ""
    set slew ""
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin is_hierarchical]} { continue }
      if {[get_property $pin direction] == "output"} { set arrival [get_property $pin arrival_max_rise] }
    }
    set inner [get_nets -quiet $instance/clk_core]
    foreach pin [get_pins -quiet -of_objects $inner] {
      if {[get_property $pin is_hierarchical] || [get_property $pin direction] != "input"} { continue }
      if {![string match $instance/* [get_full_name $pin]]} { continue }
      set slew [get_property $pin slew_max_rise]
    }
  }
  if {![string is double -strict $arrival] || ![string is double -strict $slew]} {
    error "no clock arrival or slew at $instance/clk_core"
  }
  puts "CLOCKPIN $view $mode $corner $instance arrival [ps $arrival] slew [ps $slew]"
}
