set max_signal_layer M7
set scan_chains 8
set reg_bus_repeater BUFx8_ASAP7_75t_R
set reg_bus_repeaters {0 4 0 0}
set reg_bus_request_bits 1
set reg_bus_response_bits 1
set reg_bus_columns 15
set reg_bus_column_pitch 1.296
