# MODE CONSTRAINTS
# The mode's SDC is read on the routed layout at every corner, as sign-off
# reads it, and written with each port budget's reference register resolved,
# so that the file stands without the helper that picks it.
load_stage_corners $::env(VIEW_STAGE) {SS TT FF}
read_spef $::env(VIEW_SPEF)
load_constraints_after_tree $::env(MODE_SDC) none
set written $::env(MODE_SDC_OUT).written
write_sdc -no_timestamp $written

# The writer names the first corner's library on every set_driving_cell,
# which would drive the ports with the slow buffer at every corner, so the
# library is dropped and each corner takes its own BUFx2. It also repeats
# each derate once per corner library, and the repeats are dropped.
set channel [open $written]
set lines [split [read $channel] \n]
close $channel
set kept {}
set derates [dict create]
foreach line $lines {
  if {[string match set_driving_cell* $line]} { regsub { -library \S+} $line {} line }
  if {[string match set_timing_derate* $line]} {
    if {[dict exists $derates $line]} { continue }
    dict set derates $line 1
  }
  lappend kept $line
}
set channel [open $::env(MODE_SDC_OUT) w]
puts -nonewline $channel [join $kept \n]
close $channel
file delete $written
