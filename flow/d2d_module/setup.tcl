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
set min_clock_layer M4
set routing_adjustment 0.25
set tap_distance 25

# PLACEMENT
set place_density 0.68

# SCAN
set scan_chains 8

# SPARE CELLS
# Twelve clusters of 34 cells on a 6 x 2 grid over the core, for the link state machine, the error
# counters and the PRBS checkers.
set spare_columns 6
set spare_rows 2
set spare_mix {
  DFFHQNx1_ASAP7_75t_R 6 INVx2_ASAP7_75t_R 4 NAND2x1_ASAP7_75t_R 4 NOR2x1_ASAP7_75t_R 4
  AOI22x1_ASAP7_75t_R 3 OAI21x1_ASAP7_75t_R 3 XOR2x1_ASAP7_75t_R 4 AND2x2_ASAP7_75t_R 2
  OR2x2_ASAP7_75t_R 2 BUFx4_ASAP7_75t_R 2
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_tie_fanout 24

# CLOCK TREE
# RVT at the root and LVT below bring the insertion near the written 250 ps
# at SS. An RVT tree gave about 300 ps and an LVT tree 216.
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R}
set clock_delay_buffers {BUFx4_ASAP7_75t_R}
set macro_clock_gap [expr {$sram_halo_x + 0.5}]   ;# SRAM clock buffer beside the pin escapes

# REPAIR
set setup_margin 10              ;# ps kept for routing
set route_setup_margin 0
set hold_margin 15               ;# ps, flat timing reads hold inside a block a few ps worse
set hold_setup_margin 0          ;# ps of setup slack that hold repair leaves
# Delay cells, barred by the platform with the other fractional drives, take
# far fewer cells than buffers on the 50 ps of hold at the SRAM inputs.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# FILL
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set physical_cells [concat TAPCELL_ASAP7_75t_R $fill_cells]
