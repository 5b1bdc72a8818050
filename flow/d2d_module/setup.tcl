set design d2d_module
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set out_dir $::env(PNR_OUT)
file mkdir $out_dir/reports

set macro_masters {fakeram_256x64}
set block_lefs {}
array set block_libs {SS {} TT {} FF {}}

source $flow_dir/common/read_design.tcl

# FLOORPLAN
set core_utilization 0.53        ;# cells and macros over the core, before scan
set core_aspect 3.0              ;# width over height, long side south
set core_margin 1.08             ;# four rows, twenty sites
set sram_master fakeram_256x64
set sram_halo_x 4.0              ;# room for the 139 pin escapes on M4
set sram_halo_y 2.0
set physical_lanes 68
set lanes_per_group 17
set repair_position 8

# PINS
set lane_pin_layer M5
set control_pin_layer M3
set pin_depth 0.5

# ROUTING
set min_signal_layer M2
set max_signal_layer M6
set tap_distance 25

# PLACEMENT
set place_density 0.68

# SCAN
set scan_chains 8
