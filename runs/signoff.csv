name,figure,value
d2d_adapter,bench_crc0_to_n0_max_cycles,12
d2d_adapter,bench_cycles,3202
d2d_adapter,bench_link_bits_per_cycle,256
d2d_adapter,bench_replay_latency_cycles,5
d2d_adapter,bench_tx_latency_cycles,6
d2d_adapter,cell_area_um2,6446.05
d2d_adapter,core_area_um2,152514
d2d_adapter,die_area_um2,154832
d2d_adapter,excepted_endpoints,6524
d2d_adapter,exceptions,6
d2d_adapter,hold_slack_ns,0.012721
d2d_adapter,period_ns,1
d2d_adapter,power_mw,307.05
d2d_adapter,setup_slack_ns,0.019842
d2d_adapter,synth_cells,16508
d2d_adapter,timed_endpoints,32047
d2d_adapter,wire_length_um,1.03301e+06
d2d_adapter_eco,bench_crc0_to_n0_max_cycles,12
d2d_adapter_eco,bench_cycles,3202
d2d_adapter_eco,bench_link_bits_per_cycle,256
d2d_adapter_eco,bench_replay_latency_cycles,5
d2d_adapter_eco,bench_tx_latency_cycles,6
d2d_adapter_eco,cell_area_um2,5849.83
d2d_adapter_eco,core_area_um2,83789.3
d2d_adapter_eco,die_area_um2,154795
d2d_adapter_eco,excepted_endpoints,6188
d2d_adapter_eco,exceptions,6
d2d_adapter_eco,hold_slack_ns,0.013122
d2d_adapter_eco,period_ns,1
d2d_adapter_eco,power_mw,302.162
d2d_adapter_eco,setup_slack_ns,0.044904
d2d_adapter_eco,synth_cells,14679
d2d_adapter_eco,timed_endpoints,30962
d2d_adapter_eco,wire_length_um,841227
d2d_module,bench_crc0_to_n0_max_cycles,12
d2d_module,bench_cycles,3202
d2d_module,bench_link_bits_per_cycle,256
d2d_module,bench_replay_latency_cycles,5
d2d_module,bench_tx_latency_cycles,6
d2d_module,cell_area_um2,6465.73
d2d_module,core_area_um2,14978.1
d2d_module,die_area_um2,15592.9
d2d_module,excepted_endpoints,0
d2d_module,exceptions,3
d2d_module,hold_slack_ns,0.007637
d2d_module,period_ns,1
d2d_module,power_mw,52.7613
d2d_module,setup_slack_ns,0.03659
d2d_module,synth_cells,33126
d2d_module,timed_endpoints,41109
d2d_module,wire_length_um,238755
d2d_module_eco,bench_crc0_to_n0_max_cycles,12
d2d_module_eco,bench_cycles,3202
d2d_module_eco,bench_link_bits_per_cycle,256
d2d_module_eco,bench_replay_latency_cycles,5
d2d_module_eco,bench_tx_latency_cycles,6
d2d_module_eco,cell_area_um2,6414.75
d2d_module_eco,core_area_um2,14962.8
d2d_module_eco,die_area_um2,15577.1
d2d_module_eco,excepted_endpoints,0
d2d_module_eco,exceptions,4
d2d_module_eco,hold_slack_ns,0.011969
d2d_module_eco,period_ns,1
d2d_module_eco,power_mw,52.8932
d2d_module_eco,setup_slack_ns,0.036195
d2d_module_eco,synth_cells,33302
d2d_module_eco,timed_endpoints,40358
d2d_module_eco,wire_length_um,238109
