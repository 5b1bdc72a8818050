source flow/d2d_module/setup.tcl
source $flow_dir/common/check_design.tcl

set case $::env(CHECK_CASE)
set scratch $::env(CHECK_OUT)/$case
file mkdir $scratch
load_stage 3_place SS
set block [ord::get_db_block]

# Copies of the partition's SDC files, so that one line can be changed
proc copy_constraints {edit} {
  foreach name {d2d_module_flow.sdc d2d_module_interfaces.sdc} {
    set stream [open constraints/$name r]
    set text [read $stream]
    close $stream
    if {$name == "d2d_module_interfaces.sdc"} { set text [apply $edit $text] }
    set stream [open $::scratch/$name w]
    puts -nonewline $stream $text
    close $stream
  }
  return $::scratch/d2d_module_flow.sdc
}

switch $case {
  constraint {
    # A misspelt port in a load constraint
    set sdc [copy_constraints {{text} { return "$text\nset_load 5 \[get_ports link_parkd\]\n" }}]
    set expected "constraint patterns match nothing"
  }
  endpoint {
    # The status outputs lose their output delays
    set sdc [copy_constraints {{text} {
      return [join [lsearch -all -inline -not [split $text "\n"] {*link_up link_idle*}] "\n"]
    }}]
    set expected "unconstrained endpoints"
  }
  macro {
    # One retry SRAM moved 10 nm east, off the site columns
    set sdc $::env(SDC)
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] == $sram_master} { break }
    }
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 10}] $y
    $inst setPlacementStatus FIRM
    puts "CASE moved [$inst getName] from $x to [expr {$x + 10}]"
    set expected "macro faults"
  }
  supply {
    # The VDD pin of one standard cell taken off its net
    set sdc $::env(SDC)
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] && [$inst findITerm VDD] != "NULL"} { break }
    }
    [$inst findITerm VDD] disconnect
    puts "CASE disconnected [$inst getName]/VDD"
    set expected "supply pins unconnected"
  }
  default { error "unknown case $case" }
}

load_constraints $sdc
if {![catch {check_design $sdc [dict create $sram_master R0] $scratch} message]} {
  error "CASE $case: the check passed on a bad input"
}
if {![regexp {^design check failed: (.*)$} $message -> failures] || [llength [split $failures ,]] != 1 \
      || ![string match "*$expected" $failures]} {
  error "CASE $case: expected only '$expected', got: $message"
}
puts "CASE $case failed as it must: $failures"
