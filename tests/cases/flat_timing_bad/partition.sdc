# DERATES
# The retry SRAM is left at the cells' 5%, which macro_derate must fail.
set_timing_derate -early 0.95 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.05 -cell_delay [get_lib_cells */fakeram_256x64]
