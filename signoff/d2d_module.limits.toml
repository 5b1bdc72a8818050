kind = "block"
kit = "asap7"
cells = 48000                       # twice the planned 24,000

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

[limits]
ir_drop_pct = 1.0                   # partition share of the 3% budget, the top has 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x64 = 5.0

# Outline at RTL freeze: the frozen netlist at 53% starting utilization, 213.894 x 72.900 um
[[goal]]
figure = "die_area_um2"
max = 15600
