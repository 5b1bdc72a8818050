kind = "block"
kit = "asap7"
cells = 28000                       # twice the planned 14,000 of the top's own

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "phy*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "fab*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[limits]
ir_drop_pct = 2.0                   # top share of the 3% budget, each partition has 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_256x256 = 14.0

[[goal]]
figure = "bench_link_bits_per_cycle"
min = 256

[[goal]]
figure = "bench_tx_latency_cycles"
max = 7

[[goal]]
figure = "bench_replay_latency_cycles"
max = 5

# Outline at RTL freeze: four partitions of the 53% outline, channels of at most 12 um, the spine below
[[goal]]
figure = "die_area_um2"
max = 155500
