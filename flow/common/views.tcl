# PARTITION VIEWS
# One corner a session: with both corners loaded the fast view takes the slow
# clock-to-output. The SDC's set_driving_cell lines are passed over, because
# the driver of the clock port would be counted into every arc of the model.
set corner $::env(VIEW_CORNER)
load_stage $::env(VIEW_STAGE) $corner

rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}

# A routed stage is timed on its propagated tree and extracted wires
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) != ""} {
  read_spef $::env(VIEW_SPEF)
  load_constraints_after_tree $::env(SDC) none
} else {
  load_constraints $::env(SDC)
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib
if {$corner == "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
