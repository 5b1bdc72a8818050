# CLOCK
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk_core]
set_input_delay -clock clk_core 0 [get_ports fab_in]
