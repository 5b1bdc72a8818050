name,figure,value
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
