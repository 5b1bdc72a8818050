name,figure,value
d2d_adapter,bench_crc0_to_n0_max_cycles,12
d2d_adapter,bench_cycles,3202
d2d_adapter,bench_link_bits_per_cycle,256
d2d_adapter,bench_replay_latency_cycles,5
d2d_adapter,bench_tx_latency_cycles,6
d2d_adapter,cell_area_um2,5860.52
d2d_adapter,core_area_um2,83809.3
d2d_adapter,die_area_um2,154832
d2d_adapter,excepted_endpoints,6176
d2d_adapter,exceptions,6
d2d_adapter,hold_slack_ns,0.011442
d2d_adapter,period_ns,1
d2d_adapter,power_mw,301.945
d2d_adapter,setup_slack_ns,0.036411
d2d_adapter,synth_cells,14653
d2d_adapter,timed_endpoints,30926
d2d_adapter,wire_length_um,846964
d2d_module,bench_crc0_to_n0_max_cycles,12
d2d_module,bench_cycles,3202
d2d_module,bench_link_bits_per_cycle,256
d2d_module,bench_replay_latency_cycles,5
d2d_module,bench_tx_latency_cycles,6
d2d_module,cell_area_um2,6434.62
d2d_module,core_area_um2,14978.1
d2d_module,die_area_um2,15592.9
d2d_module,excepted_endpoints,0
d2d_module,exceptions,4
d2d_module,hold_slack_ns,0.010723
d2d_module,period_ns,1
d2d_module,power_mw,52.6777
d2d_module,setup_slack_ns,0.05564
d2d_module,synth_cells,33142
d2d_module,timed_endpoints,40358
d2d_module,wire_length_um,244062
