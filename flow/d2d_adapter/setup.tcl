set design d2d_adapter
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set out_dir $::env(PNR_OUT)
file mkdir $out_dir/reports

# Partition views, made from its placed database
set partition_master d2d_module
set partition_dir $::env(PARTITION_OUT)
set macro_masters {fakeram7_256x256}
set block_lefs [list $partition_dir/$partition_master.lef]
array set block_libs [list SS $partition_dir/${partition_master}_SS.lib FF $partition_dir/${partition_master}_FF.lib]

source $flow_dir/common/read_design.tcl

# FLOORPLAN
set edge_margin 8.0              ;# die edge to the outer partitions
set channel_width 10.0           ;# between partitions, at most 12
set spine_height 95.0            ;# set by the 84 um queue SRAMs
set north_margin 3.24            ;# above the partitions, for the fabric pins
set core_margin 1.08
set partition_halo 1.08          ;# rows kept clear below the partitions
set placement_grid 1.728         ;# common multiple of the site and the M3, M5 and M7 pitches
set sram_master fakeram7_256x256
set sram_halo_x 4.0
set sram_halo_y 2.0
set sram_offset 24.0             ;# east of the partition's middle, clear of its control pins and register stage
set lane_band 3.24               ;# rows under the SRAMs for the RX lane port buffers
set lane_buffer BUFx6f_ASAP7_75t_L
set handshake_gate AND2x6_ASAP7_75t_L
set handshake_open_gate AND2x2_ASAP7_75t_L

# PINS
set phy_pin_layer M5
set phy_control_layer M3
set fabric_pin_layer M7
set west_pin_layer M4
set west_pin_pitch 0.192
set pin_depth 0.5

# ROUTING
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer M4
set routing_adjustment 0.25
set tap_distance 25

# PLACEMENT
set place_density 0.6

# SCAN
set scan_chains 8
set lockup_master DLLx1_ASAP7_75t_R

# REGISTER BUS
# Every slice's bus register in one fence at the west end of the spine, between the AHB slave's pins and
# u_slice0's register stage; repeaters at stations 10 and 110 um east of each queue SRAM's halo, and one
# launch station at the driving end (flow/d2d_adapter/reg_bus.tcl, derived in the specification).
set reg_bus_fence {60.0 38.0 100.0 50.0}   ;# um, x0 y0 x1 y1
set reg_bus_repeater BUFx8_ASAP7_75t_R
set reg_bus_station_offsets {10.0 110.0}  ;# um east of each SRAM's halo
set reg_bus_end_gap 20.0                  ;# um, no station closer than this to either fence
set reg_bus_pitch 125.0                   ;# um, a slice closer than this to the fence gets no repeaters
set reg_bus_columns 15                    ;# repeaters per row of a station
set reg_bus_column_pitch 1.296            ;# um, twice the repeater's width
set reg_bus_bands {40.0 54.0 60.0 66.0}   ;# um, lowest row of each slice's request repeaters
set reg_bus_request_bits 42
set reg_bus_response_bits 33
set reg_bus_repeaters {0 228 380 532}     ;# per slice, as the specification derives them

# SLICE CONTROL
set slice_control_width 60.0             ;# um west of the register stage's fence
set slice_control_floor 52.0             ;# um, lowest edge of the region

# SPARE CELLS
# Twenty-four clusters of 22 cells on a 12 x 2 grid over the spine, for the power managers, sideband
# engines, holding-queue control and the AHB slave: 528 cells, 1.08 % of the 49,000 cells of the routed
# top with its 1,140 register-bus repeaters (20 a cluster gave 0.98 %).
set spare_columns 12
set spare_rows 2
set spare_mix {
  DFFHQNx1_ASAP7_75t_R 4 INVx2_ASAP7_75t_R 3 NAND2x1_ASAP7_75t_R 4 NOR2x1_ASAP7_75t_R 3
  AOI22x1_ASAP7_75t_R 2 OAI21x1_ASAP7_75t_R 2 XOR2x1_ASAP7_75t_R 1 AND2x2_ASAP7_75t_R 1
  OR2x2_ASAP7_75t_R 1 BUFx4_ASAP7_75t_R 1
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_tie_fanout 24

# CLOCK TREE
set trunk_buffer BUFx12f_ASAP7_75t_L
set trunk_row_offset 0.54        ;# trunk one row below the top of the spine, above the SRAMs and their pins
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_branch_buffer BUFx4_ASAP7_75t_L
set root_gate_rows 3              ;# root gates below the trunk row
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R}
set macro_clock_gap [expr {$sram_halo_x + 0.5}]

# REPAIR
set setup_margin 10
set route_setup_margin 10          ;# ps at global route, where the top has ended about 11 ps under its final slack
set hold_margin 15                ;# ps, top ports on the tree's later registers lost 14 ps from global route to extraction
# Hold repair at both corners in one session padded the fabric inputs by about 70 ps more than FF alone
# asks, and at SS those cells left flat setup at -0.8 ps. Hold repair keeps this much setup slack.
set hold_setup_margin 25
# Flat timing takes the mean clock arrival of every register for the port budgets, the partitions' own
# included: a top input port path reads about 18 ps shorter at SS, and about 5 ps shorter for hold at FF,
# than with the partitions' views (layout of 703f50d: the reset path -6.6 ps at SS alone against -22.9 ps
# flat; hold +4.2 ps at FF alone against -0.5 ps flat into u_slice2's T0 register).
set eco_setup_margin 40           ;# ps, setup repair at SS alone on the routed top: 20 ps goal and 18 ps offset
set eco_skew_floor 20             ;# ps, setup slack kept on the paths that a delayed chip reset copy launches
set eco_skew_max_buffers 4        ;# clock buffers at most on one copy's clock pin
# Hold repair at FF alone on the routed top. At 10 ps it put 538 cells in, some on fabric input paths
# whose setup it can't see (flat setup -4.9 ps); at 5 ps it puts 164.
set eco_hold_margin 5             ;# ps
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# FILL
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set physical_cells [concat TAPCELL_ASAP7_75t_R $fill_cells]
