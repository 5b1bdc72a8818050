create_clock -name clk_core -period 1000 [get_ports clk_core]
set_input_delay -clock clk_core 500 [get_ports data_in]
