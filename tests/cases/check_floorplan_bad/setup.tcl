set core_utilization 0.53
set core_margin 1.08
set max_signal_layer M7
set scan_chains 8
