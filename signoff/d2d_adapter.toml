include = "signoff/d2d_adapter.limits.toml"
design = "design.json"

[files]
synth = "build/synth/d2d_adapter/synth.v"
def = "build/pnr/d2d_adapter/6_final.def"
gds = "build/pnr/d2d_adapter/d2d_adapter.gds"

[[mode]]
name = "func"
sdc = ["constraints/d2d_adapter_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/d2d_adapter_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

# Inside the partition
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "d2d_module"
lef = "build/pnr/d2d_module/d2d_module.lef"
gds = "build/pnr/d2d_module/d2d_module.gds"
lib = { slow = "build/pnr/d2d_module/d2d_module_SS.lib", typical = "build/pnr/d2d_module/d2d_module_TT.lib", fast = "build/pnr/d2d_module/d2d_module_FF.lib" }

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0, "u_module*/scan_in*" = 0 }
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains, with lock-up latches between levels and a scan_en gate at each scan output, are stitched by placement, so each partition's scan_in is rewired from the RTL's direct chain; with scan_en at 0 a partition's scan_in reaches only SI pins, which then select nothing, so those pins are held for the comparison"

# LATCHES AND UNREAD INPUTS
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lock-up latch at each entry of a scan chain into a partition holds the data across the skew between the top's clock and the partition's gated clock"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "registers are words, so the two low address bits select nothing (a sub-word hsize gets ERROR), and the slave treats SEQ like NONSEQ, so htrans[0] is not needed"

# CLOCK OFFSETS
[[timing.offset]]
name = "u_reset_pipe.slice_chip_reset*"
reason = "each slice's chip reset copy takes core_rst_n from the west reset pin, up to 780 um away, in one cycle, so that its slice's fabric ports are low from the first cycle of a chip reset; the routed top's setup ECO (flow/d2d_adapter/setup_eco.tcl) delays a copy's clock by buffers where that path is short of setup, while the paths that the copy launches keep 20 ps at SS: u_slice3's copy takes one buffer and stands 41.7 ps after the registers' mean arrival at SS and 21.6 ps at FF in the layout of b081ed3"

# PORT BUDGETS
# The locked budgets bind the mission mode. Shift keeps the same delays against its longer period.
[[timing.port]]
name = "phy*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "fab*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "core_rst_n"
modes = ["shift"]
input_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "clk_core"
driver = "BUFx2_ASAP7_75t_R"

# POWER
# Each bump's pad lands on the three M9 straps of its rail under it, and feeds each at five points.
# BEGIN BUMP SOURCES
# Written by scripts/bump_sources.py: edit the script, not these lines.
[power.sources]
VDD = [
  ["M9", 22.004, 28.88], ["M9", 22.004, 32.48], ["M9", 22.004, 36.08], ["M9", 22.004, 39.68], ["M9", 22.004, 43.28],
  ["M9", 27.560, 28.88], ["M9", 27.560, 32.48], ["M9", 27.560, 36.08], ["M9", 27.560, 39.68], ["M9", 27.560, 43.28],
  ["M9", 33.116, 28.88], ["M9", 33.116, 32.48], ["M9", 33.116, 36.08], ["M9", 33.116, 39.68], ["M9", 33.116, 43.28],
  ["M9", 72.004, 28.88], ["M9", 72.004, 32.48], ["M9", 72.004, 36.08], ["M9", 72.004, 39.68], ["M9", 72.004, 43.28],
  ["M9", 77.560, 28.88], ["M9", 77.560, 32.48], ["M9", 77.560, 36.08], ["M9", 77.560, 39.68], ["M9", 77.560, 43.28],
  ["M9", 83.116, 28.88], ["M9", 83.116, 32.48], ["M9", 83.116, 36.08], ["M9", 83.116, 39.68], ["M9", 83.116, 43.28],
  ["M9", 122.004, 28.88], ["M9", 122.004, 32.48], ["M9", 122.004, 36.08], ["M9", 122.004, 39.68], ["M9", 122.004, 43.28],
  ["M9", 127.560, 28.88], ["M9", 127.560, 32.48], ["M9", 127.560, 36.08], ["M9", 127.560, 39.68], ["M9", 127.560, 43.28],
  ["M9", 133.116, 28.88], ["M9", 133.116, 32.48], ["M9", 133.116, 36.08], ["M9", 133.116, 39.68], ["M9", 133.116, 43.28],
  ["M9", 172.004, 28.88], ["M9", 172.004, 32.48], ["M9", 172.004, 36.08], ["M9", 172.004, 39.68], ["M9", 172.004, 43.28],
  ["M9", 177.560, 28.88], ["M9", 177.560, 32.48], ["M9", 177.560, 36.08], ["M9", 177.560, 39.68], ["M9", 177.560, 43.28],
  ["M9", 183.116, 28.88], ["M9", 183.116, 32.48], ["M9", 183.116, 36.08], ["M9", 183.116, 39.68], ["M9", 183.116, 43.28],
  ["M9", 222.004, 28.88], ["M9", 222.004, 32.48], ["M9", 222.004, 36.08], ["M9", 222.004, 39.68], ["M9", 222.004, 43.28],
  ["M9", 227.560, 28.88], ["M9", 227.560, 32.48], ["M9", 227.560, 36.08], ["M9", 227.560, 39.68], ["M9", 227.560, 43.28],
  ["M9", 233.116, 28.88], ["M9", 233.116, 32.48], ["M9", 233.116, 36.08], ["M9", 233.116, 39.68], ["M9", 233.116, 43.28],
  ["M9", 272.004, 28.88], ["M9", 272.004, 32.48], ["M9", 272.004, 36.08], ["M9", 272.004, 39.68], ["M9", 272.004, 43.28],
  ["M9", 277.560, 28.88], ["M9", 277.560, 32.48], ["M9", 277.560, 36.08], ["M9", 277.560, 39.68], ["M9", 277.560, 43.28],
  ["M9", 283.116, 28.88], ["M9", 283.116, 32.48], ["M9", 283.116, 36.08], ["M9", 283.116, 39.68], ["M9", 283.116, 43.28],
  ["M9", 322.004, 28.88], ["M9", 322.004, 32.48], ["M9", 322.004, 36.08], ["M9", 322.004, 39.68], ["M9", 322.004, 43.28],
  ["M9", 327.560, 28.88], ["M9", 327.560, 32.48], ["M9", 327.560, 36.08], ["M9", 327.560, 39.68], ["M9", 327.560, 43.28],
  ["M9", 333.116, 28.88], ["M9", 333.116, 32.48], ["M9", 333.116, 36.08], ["M9", 333.116, 39.68], ["M9", 333.116, 43.28],
  ["M9", 372.004, 28.88], ["M9", 372.004, 32.48], ["M9", 372.004, 36.08], ["M9", 372.004, 39.68], ["M9", 372.004, 43.28],
  ["M9", 377.560, 28.88], ["M9", 377.560, 32.48], ["M9", 377.560, 36.08], ["M9", 377.560, 39.68], ["M9", 377.560, 43.28],
  ["M9", 383.116, 28.88], ["M9", 383.116, 32.48], ["M9", 383.116, 36.08], ["M9", 383.116, 39.68], ["M9", 383.116, 43.28],
  ["M9", 422.004, 28.88], ["M9", 422.004, 32.48], ["M9", 422.004, 36.08], ["M9", 422.004, 39.68], ["M9", 422.004, 43.28],
  ["M9", 427.560, 28.88], ["M9", 427.560, 32.48], ["M9", 427.560, 36.08], ["M9", 427.560, 39.68], ["M9", 427.560, 43.28],
  ["M9", 433.116, 28.88], ["M9", 433.116, 32.48], ["M9", 433.116, 36.08], ["M9", 433.116, 39.68], ["M9", 433.116, 43.28],
  ["M9", 472.004, 28.88], ["M9", 472.004, 32.48], ["M9", 472.004, 36.08], ["M9", 472.004, 39.68], ["M9", 472.004, 43.28],
  ["M9", 477.560, 28.88], ["M9", 477.560, 32.48], ["M9", 477.560, 36.08], ["M9", 477.560, 39.68], ["M9", 477.560, 43.28],
  ["M9", 483.116, 28.88], ["M9", 483.116, 32.48], ["M9", 483.116, 36.08], ["M9", 483.116, 39.68], ["M9", 483.116, 43.28],
  ["M9", 522.004, 28.88], ["M9", 522.004, 32.48], ["M9", 522.004, 36.08], ["M9", 522.004, 39.68], ["M9", 522.004, 43.28],
  ["M9", 527.560, 28.88], ["M9", 527.560, 32.48], ["M9", 527.560, 36.08], ["M9", 527.560, 39.68], ["M9", 527.560, 43.28],
  ["M9", 533.116, 28.88], ["M9", 533.116, 32.48], ["M9", 533.116, 36.08], ["M9", 533.116, 39.68], ["M9", 533.116, 43.28],
  ["M9", 572.004, 28.88], ["M9", 572.004, 32.48], ["M9", 572.004, 36.08], ["M9", 572.004, 39.68], ["M9", 572.004, 43.28],
  ["M9", 577.560, 28.88], ["M9", 577.560, 32.48], ["M9", 577.560, 36.08], ["M9", 577.560, 39.68], ["M9", 577.560, 43.28],
  ["M9", 583.116, 28.88], ["M9", 583.116, 32.48], ["M9", 583.116, 36.08], ["M9", 583.116, 39.68], ["M9", 583.116, 43.28],
  ["M9", 622.004, 28.88], ["M9", 622.004, 32.48], ["M9", 622.004, 36.08], ["M9", 622.004, 39.68], ["M9", 622.004, 43.28],
  ["M9", 627.560, 28.88], ["M9", 627.560, 32.48], ["M9", 627.560, 36.08], ["M9", 627.560, 39.68], ["M9", 627.560, 43.28],
  ["M9", 633.116, 28.88], ["M9", 633.116, 32.48], ["M9", 633.116, 36.08], ["M9", 633.116, 39.68], ["M9", 633.116, 43.28],
  ["M9", 672.004, 28.88], ["M9", 672.004, 32.48], ["M9", 672.004, 36.08], ["M9", 672.004, 39.68], ["M9", 672.004, 43.28],
  ["M9", 677.560, 28.88], ["M9", 677.560, 32.48], ["M9", 677.560, 36.08], ["M9", 677.560, 39.68], ["M9", 677.560, 43.28],
  ["M9", 683.116, 28.88], ["M9", 683.116, 32.48], ["M9", 683.116, 36.08], ["M9", 683.116, 39.68], ["M9", 683.116, 43.28],
  ["M9", 722.004, 28.88], ["M9", 722.004, 32.48], ["M9", 722.004, 36.08], ["M9", 722.004, 39.68], ["M9", 722.004, 43.28],
  ["M9", 727.560, 28.88], ["M9", 727.560, 32.48], ["M9", 727.560, 36.08], ["M9", 727.560, 39.68], ["M9", 727.560, 43.28],
  ["M9", 733.116, 28.88], ["M9", 733.116, 32.48], ["M9", 733.116, 36.08], ["M9", 733.116, 39.68], ["M9", 733.116, 43.28],
  ["M9", 772.004, 28.88], ["M9", 772.004, 32.48], ["M9", 772.004, 36.08], ["M9", 772.004, 39.68], ["M9", 772.004, 43.28],
  ["M9", 777.560, 28.88], ["M9", 777.560, 32.48], ["M9", 777.560, 36.08], ["M9", 777.560, 39.68], ["M9", 777.560, 43.28],
  ["M9", 783.116, 28.88], ["M9", 783.116, 32.48], ["M9", 783.116, 36.08], ["M9", 783.116, 39.68], ["M9", 783.116, 43.28],
  ["M9", 822.004, 28.88], ["M9", 822.004, 32.48], ["M9", 822.004, 36.08], ["M9", 822.004, 39.68], ["M9", 822.004, 43.28],
  ["M9", 827.560, 28.88], ["M9", 827.560, 32.48], ["M9", 827.560, 36.08], ["M9", 827.560, 39.68], ["M9", 827.560, 43.28],
  ["M9", 833.116, 28.88], ["M9", 833.116, 32.48], ["M9", 833.116, 36.08], ["M9", 833.116, 39.68], ["M9", 833.116, 43.28],
  ["M9", 872.004, 28.88], ["M9", 872.004, 32.48], ["M9", 872.004, 36.08], ["M9", 872.004, 39.68], ["M9", 872.004, 43.28],
  ["M9", 877.560, 28.88], ["M9", 877.560, 32.48], ["M9", 877.560, 36.08], ["M9", 877.560, 39.68], ["M9", 877.560, 43.28],
  ["M9", 883.116, 28.88], ["M9", 883.116, 32.48], ["M9", 883.116, 36.08], ["M9", 883.116, 39.68], ["M9", 883.116, 43.28],
  ["M9", 22.004, 78.88], ["M9", 22.004, 82.48], ["M9", 22.004, 86.08], ["M9", 22.004, 89.68], ["M9", 22.004, 93.28],
  ["M9", 27.560, 78.88], ["M9", 27.560, 82.48], ["M9", 27.560, 86.08], ["M9", 27.560, 89.68], ["M9", 27.560, 93.28],
  ["M9", 33.116, 78.88], ["M9", 33.116, 82.48], ["M9", 33.116, 86.08], ["M9", 33.116, 89.68], ["M9", 33.116, 93.28],
  ["M9", 72.004, 78.88], ["M9", 72.004, 82.48], ["M9", 72.004, 86.08], ["M9", 72.004, 89.68], ["M9", 72.004, 93.28],
  ["M9", 77.560, 78.88], ["M9", 77.560, 82.48], ["M9", 77.560, 86.08], ["M9", 77.560, 89.68], ["M9", 77.560, 93.28],
  ["M9", 83.116, 78.88], ["M9", 83.116, 82.48], ["M9", 83.116, 86.08], ["M9", 83.116, 89.68], ["M9", 83.116, 93.28],
  ["M9", 122.004, 78.88], ["M9", 122.004, 82.48], ["M9", 122.004, 86.08], ["M9", 122.004, 89.68], ["M9", 122.004, 93.28],
  ["M9", 127.560, 78.88], ["M9", 127.560, 82.48], ["M9", 127.560, 86.08], ["M9", 127.560, 89.68], ["M9", 127.560, 93.28],
  ["M9", 133.116, 78.88], ["M9", 133.116, 82.48], ["M9", 133.116, 86.08], ["M9", 133.116, 89.68], ["M9", 133.116, 93.28],
  ["M9", 172.004, 78.88], ["M9", 172.004, 82.48], ["M9", 172.004, 86.08], ["M9", 172.004, 89.68], ["M9", 172.004, 93.28],
  ["M9", 177.560, 78.88], ["M9", 177.560, 82.48], ["M9", 177.560, 86.08], ["M9", 177.560, 89.68], ["M9", 177.560, 93.28],
  ["M9", 183.116, 78.88], ["M9", 183.116, 82.48], ["M9", 183.116, 86.08], ["M9", 183.116, 89.68], ["M9", 183.116, 93.28],
  ["M9", 222.004, 78.88], ["M9", 222.004, 82.48], ["M9", 222.004, 86.08], ["M9", 222.004, 89.68], ["M9", 222.004, 93.28],
  ["M9", 227.560, 78.88], ["M9", 227.560, 82.48], ["M9", 227.560, 86.08], ["M9", 227.560, 89.68], ["M9", 227.560, 93.28],
  ["M9", 233.116, 78.88], ["M9", 233.116, 82.48], ["M9", 233.116, 86.08], ["M9", 233.116, 89.68], ["M9", 233.116, 93.28],
  ["M9", 272.004, 78.88], ["M9", 272.004, 82.48], ["M9", 272.004, 86.08], ["M9", 272.004, 89.68], ["M9", 272.004, 93.28],
  ["M9", 277.560, 78.88], ["M9", 277.560, 82.48], ["M9", 277.560, 86.08], ["M9", 277.560, 89.68], ["M9", 277.560, 93.28],
  ["M9", 283.116, 78.88], ["M9", 283.116, 82.48], ["M9", 283.116, 86.08], ["M9", 283.116, 89.68], ["M9", 283.116, 93.28],
  ["M9", 322.004, 78.88], ["M9", 322.004, 82.48], ["M9", 322.004, 86.08], ["M9", 322.004, 89.68], ["M9", 322.004, 93.28],
  ["M9", 327.560, 78.88], ["M9", 327.560, 82.48], ["M9", 327.560, 86.08], ["M9", 327.560, 89.68], ["M9", 327.560, 93.28],
  ["M9", 333.116, 78.88], ["M9", 333.116, 82.48], ["M9", 333.116, 86.08], ["M9", 333.116, 89.68], ["M9", 333.116, 93.28],
  ["M9", 372.004, 78.88], ["M9", 372.004, 82.48], ["M9", 372.004, 86.08], ["M9", 372.004, 89.68], ["M9", 372.004, 93.28],
  ["M9", 377.560, 78.88], ["M9", 377.560, 82.48], ["M9", 377.560, 86.08], ["M9", 377.560, 89.68], ["M9", 377.560, 93.28],
  ["M9", 383.116, 78.88], ["M9", 383.116, 82.48], ["M9", 383.116, 86.08], ["M9", 383.116, 89.68], ["M9", 383.116, 93.28],
  ["M9", 422.004, 78.88], ["M9", 422.004, 82.48], ["M9", 422.004, 86.08], ["M9", 422.004, 89.68], ["M9", 422.004, 93.28],
  ["M9", 427.560, 78.88], ["M9", 427.560, 82.48], ["M9", 427.560, 86.08], ["M9", 427.560, 89.68], ["M9", 427.560, 93.28],
  ["M9", 433.116, 78.88], ["M9", 433.116, 82.48], ["M9", 433.116, 86.08], ["M9", 433.116, 89.68], ["M9", 433.116, 93.28],
  ["M9", 472.004, 78.88], ["M9", 472.004, 82.48], ["M9", 472.004, 86.08], ["M9", 472.004, 89.68], ["M9", 472.004, 93.28],
  ["M9", 477.560, 78.88], ["M9", 477.560, 82.48], ["M9", 477.560, 86.08], ["M9", 477.560, 89.68], ["M9", 477.560, 93.28],
  ["M9", 483.116, 78.88], ["M9", 483.116, 82.48], ["M9", 483.116, 86.08], ["M9", 483.116, 89.68], ["M9", 483.116, 93.28],
  ["M9", 522.004, 78.88], ["M9", 522.004, 82.48], ["M9", 522.004, 86.08], ["M9", 522.004, 89.68], ["M9", 522.004, 93.28],
  ["M9", 527.560, 78.88], ["M9", 527.560, 82.48], ["M9", 527.560, 86.08], ["M9", 527.560, 89.68], ["M9", 527.560, 93.28],
  ["M9", 533.116, 78.88], ["M9", 533.116, 82.48], ["M9", 533.116, 86.08], ["M9", 533.116, 89.68], ["M9", 533.116, 93.28],
  ["M9", 572.004, 78.88], ["M9", 572.004, 82.48], ["M9", 572.004, 86.08], ["M9", 572.004, 89.68], ["M9", 572.004, 93.28],
  ["M9", 577.560, 78.88], ["M9", 577.560, 82.48], ["M9", 577.560, 86.08], ["M9", 577.560, 89.68], ["M9", 577.560, 93.28],
  ["M9", 583.116, 78.88], ["M9", 583.116, 82.48], ["M9", 583.116, 86.08], ["M9", 583.116, 89.68], ["M9", 583.116, 93.28],
  ["M9", 622.004, 78.88], ["M9", 622.004, 82.48], ["M9", 622.004, 86.08], ["M9", 622.004, 89.68], ["M9", 622.004, 93.28],
  ["M9", 627.560, 78.88], ["M9", 627.560, 82.48], ["M9", 627.560, 86.08], ["M9", 627.560, 89.68], ["M9", 627.560, 93.28],
  ["M9", 633.116, 78.88], ["M9", 633.116, 82.48], ["M9", 633.116, 86.08], ["M9", 633.116, 89.68], ["M9", 633.116, 93.28],
  ["M9", 672.004, 78.88], ["M9", 672.004, 82.48], ["M9", 672.004, 86.08], ["M9", 672.004, 89.68], ["M9", 672.004, 93.28],
  ["M9", 677.560, 78.88], ["M9", 677.560, 82.48], ["M9", 677.560, 86.08], ["M9", 677.560, 89.68], ["M9", 677.560, 93.28],
  ["M9", 683.116, 78.88], ["M9", 683.116, 82.48], ["M9", 683.116, 86.08], ["M9", 683.116, 89.68], ["M9", 683.116, 93.28],
  ["M9", 722.004, 78.88], ["M9", 722.004, 82.48], ["M9", 722.004, 86.08], ["M9", 722.004, 89.68], ["M9", 722.004, 93.28],
  ["M9", 727.560, 78.88], ["M9", 727.560, 82.48], ["M9", 727.560, 86.08], ["M9", 727.560, 89.68], ["M9", 727.560, 93.28],
  ["M9", 733.116, 78.88], ["M9", 733.116, 82.48], ["M9", 733.116, 86.08], ["M9", 733.116, 89.68], ["M9", 733.116, 93.28],
  ["M9", 772.004, 78.88], ["M9", 772.004, 82.48], ["M9", 772.004, 86.08], ["M9", 772.004, 89.68], ["M9", 772.004, 93.28],
  ["M9", 777.560, 78.88], ["M9", 777.560, 82.48], ["M9", 777.560, 86.08], ["M9", 777.560, 89.68], ["M9", 777.560, 93.28],
  ["M9", 783.116, 78.88], ["M9", 783.116, 82.48], ["M9", 783.116, 86.08], ["M9", 783.116, 89.68], ["M9", 783.116, 93.28],
  ["M9", 822.004, 78.88], ["M9", 822.004, 82.48], ["M9", 822.004, 86.08], ["M9", 822.004, 89.68], ["M9", 822.004, 93.28],
  ["M9", 827.560, 78.88], ["M9", 827.560, 82.48], ["M9", 827.560, 86.08], ["M9", 827.560, 89.68], ["M9", 827.560, 93.28],
  ["M9", 833.116, 78.88], ["M9", 833.116, 82.48], ["M9", 833.116, 86.08], ["M9", 833.116, 89.68], ["M9", 833.116, 93.28],
  ["M9", 872.004, 78.88], ["M9", 872.004, 82.48], ["M9", 872.004, 86.08], ["M9", 872.004, 89.68], ["M9", 872.004, 93.28],
  ["M9", 877.560, 78.88], ["M9", 877.560, 82.48], ["M9", 877.560, 86.08], ["M9", 877.560, 89.68], ["M9", 877.560, 93.28],
  ["M9", 883.116, 78.88], ["M9", 883.116, 82.48], ["M9", 883.116, 86.08], ["M9", 883.116, 89.68], ["M9", 883.116, 93.28],
  ["M9", 22.004, 128.88], ["M9", 22.004, 132.48], ["M9", 22.004, 136.08], ["M9", 22.004, 139.68], ["M9", 22.004, 143.28],
  ["M9", 27.560, 128.88], ["M9", 27.560, 132.48], ["M9", 27.560, 136.08], ["M9", 27.560, 139.68], ["M9", 27.560, 143.28],
  ["M9", 33.116, 128.88], ["M9", 33.116, 132.48], ["M9", 33.116, 136.08], ["M9", 33.116, 139.68], ["M9", 33.116, 143.28],
  ["M9", 72.004, 128.88], ["M9", 72.004, 132.48], ["M9", 72.004, 136.08], ["M9", 72.004, 139.68], ["M9", 72.004, 143.28],
  ["M9", 77.560, 128.88], ["M9", 77.560, 132.48], ["M9", 77.560, 136.08], ["M9", 77.560, 139.68], ["M9", 77.560, 143.28],
  ["M9", 83.116, 128.88], ["M9", 83.116, 132.48], ["M9", 83.116, 136.08], ["M9", 83.116, 139.68], ["M9", 83.116, 143.28],
  ["M9", 122.004, 128.88], ["M9", 122.004, 132.48], ["M9", 122.004, 136.08], ["M9", 122.004, 139.68], ["M9", 122.004, 143.28],
  ["M9", 127.560, 128.88], ["M9", 127.560, 132.48], ["M9", 127.560, 136.08], ["M9", 127.560, 139.68], ["M9", 127.560, 143.28],
  ["M9", 133.116, 128.88], ["M9", 133.116, 132.48], ["M9", 133.116, 136.08], ["M9", 133.116, 139.68], ["M9", 133.116, 143.28],
  ["M9", 172.004, 128.88], ["M9", 172.004, 132.48], ["M9", 172.004, 136.08], ["M9", 172.004, 139.68], ["M9", 172.004, 143.28],
  ["M9", 177.560, 128.88], ["M9", 177.560, 132.48], ["M9", 177.560, 136.08], ["M9", 177.560, 139.68], ["M9", 177.560, 143.28],
  ["M9", 183.116, 128.88], ["M9", 183.116, 132.48], ["M9", 183.116, 136.08], ["M9", 183.116, 139.68], ["M9", 183.116, 143.28],
  ["M9", 222.004, 128.88], ["M9", 222.004, 132.48], ["M9", 222.004, 136.08], ["M9", 222.004, 139.68], ["M9", 222.004, 143.28],
  ["M9", 227.560, 128.88], ["M9", 227.560, 132.48], ["M9", 227.560, 136.08], ["M9", 227.560, 139.68], ["M9", 227.560, 143.28],
  ["M9", 233.116, 128.88], ["M9", 233.116, 132.48], ["M9", 233.116, 136.08], ["M9", 233.116, 139.68], ["M9", 233.116, 143.28],
  ["M9", 272.004, 128.88], ["M9", 272.004, 132.48], ["M9", 272.004, 136.08], ["M9", 272.004, 139.68], ["M9", 272.004, 143.28],
  ["M9", 277.560, 128.88], ["M9", 277.560, 132.48], ["M9", 277.560, 136.08], ["M9", 277.560, 139.68], ["M9", 277.560, 143.28],
  ["M9", 283.116, 128.88], ["M9", 283.116, 132.48], ["M9", 283.116, 136.08], ["M9", 283.116, 139.68], ["M9", 283.116, 143.28],
  ["M9", 322.004, 128.88], ["M9", 322.004, 132.48], ["M9", 322.004, 136.08], ["M9", 322.004, 139.68], ["M9", 322.004, 143.28],
  ["M9", 327.560, 128.88], ["M9", 327.560, 132.48], ["M9", 327.560, 136.08], ["M9", 327.560, 139.68], ["M9", 327.560, 143.28],
  ["M9", 333.116, 128.88], ["M9", 333.116, 132.48], ["M9", 333.116, 136.08], ["M9", 333.116, 139.68], ["M9", 333.116, 143.28],
  ["M9", 372.004, 128.88], ["M9", 372.004, 132.48], ["M9", 372.004, 136.08], ["M9", 372.004, 139.68], ["M9", 372.004, 143.28],
  ["M9", 377.560, 128.88], ["M9", 377.560, 132.48], ["M9", 377.560, 136.08], ["M9", 377.560, 139.68], ["M9", 377.560, 143.28],
  ["M9", 383.116, 128.88], ["M9", 383.116, 132.48], ["M9", 383.116, 136.08], ["M9", 383.116, 139.68], ["M9", 383.116, 143.28],
  ["M9", 422.004, 128.88], ["M9", 422.004, 132.48], ["M9", 422.004, 136.08], ["M9", 422.004, 139.68], ["M9", 422.004, 143.28],
  ["M9", 427.560, 128.88], ["M9", 427.560, 132.48], ["M9", 427.560, 136.08], ["M9", 427.560, 139.68], ["M9", 427.560, 143.28],
  ["M9", 433.116, 128.88], ["M9", 433.116, 132.48], ["M9", 433.116, 136.08], ["M9", 433.116, 139.68], ["M9", 433.116, 143.28],
  ["M9", 472.004, 128.88], ["M9", 472.004, 132.48], ["M9", 472.004, 136.08], ["M9", 472.004, 139.68], ["M9", 472.004, 143.28],
  ["M9", 477.560, 128.88], ["M9", 477.560, 132.48], ["M9", 477.560, 136.08], ["M9", 477.560, 139.68], ["M9", 477.560, 143.28],
  ["M9", 483.116, 128.88], ["M9", 483.116, 132.48], ["M9", 483.116, 136.08], ["M9", 483.116, 139.68], ["M9", 483.116, 143.28],
  ["M9", 522.004, 128.88], ["M9", 522.004, 132.48], ["M9", 522.004, 136.08], ["M9", 522.004, 139.68], ["M9", 522.004, 143.28],
  ["M9", 527.560, 128.88], ["M9", 527.560, 132.48], ["M9", 527.560, 136.08], ["M9", 527.560, 139.68], ["M9", 527.560, 143.28],
  ["M9", 533.116, 128.88], ["M9", 533.116, 132.48], ["M9", 533.116, 136.08], ["M9", 533.116, 139.68], ["M9", 533.116, 143.28],
  ["M9", 572.004, 128.88], ["M9", 572.004, 132.48], ["M9", 572.004, 136.08], ["M9", 572.004, 139.68], ["M9", 572.004, 143.28],
  ["M9", 577.560, 128.88], ["M9", 577.560, 132.48], ["M9", 577.560, 136.08], ["M9", 577.560, 139.68], ["M9", 577.560, 143.28],
  ["M9", 583.116, 128.88], ["M9", 583.116, 132.48], ["M9", 583.116, 136.08], ["M9", 583.116, 139.68], ["M9", 583.116, 143.28],
  ["M9", 622.004, 128.88], ["M9", 622.004, 132.48], ["M9", 622.004, 136.08], ["M9", 622.004, 139.68], ["M9", 622.004, 143.28],
  ["M9", 627.560, 128.88], ["M9", 627.560, 132.48], ["M9", 627.560, 136.08], ["M9", 627.560, 139.68], ["M9", 627.560, 143.28],
  ["M9", 633.116, 128.88], ["M9", 633.116, 132.48], ["M9", 633.116, 136.08], ["M9", 633.116, 139.68], ["M9", 633.116, 143.28],
  ["M9", 672.004, 128.88], ["M9", 672.004, 132.48], ["M9", 672.004, 136.08], ["M9", 672.004, 139.68], ["M9", 672.004, 143.28],
  ["M9", 677.560, 128.88], ["M9", 677.560, 132.48], ["M9", 677.560, 136.08], ["M9", 677.560, 139.68], ["M9", 677.560, 143.28],
  ["M9", 683.116, 128.88], ["M9", 683.116, 132.48], ["M9", 683.116, 136.08], ["M9", 683.116, 139.68], ["M9", 683.116, 143.28],
  ["M9", 722.004, 128.88], ["M9", 722.004, 132.48], ["M9", 722.004, 136.08], ["M9", 722.004, 139.68], ["M9", 722.004, 143.28],
  ["M9", 727.560, 128.88], ["M9", 727.560, 132.48], ["M9", 727.560, 136.08], ["M9", 727.560, 139.68], ["M9", 727.560, 143.28],
  ["M9", 733.116, 128.88], ["M9", 733.116, 132.48], ["M9", 733.116, 136.08], ["M9", 733.116, 139.68], ["M9", 733.116, 143.28],
  ["M9", 772.004, 128.88], ["M9", 772.004, 132.48], ["M9", 772.004, 136.08], ["M9", 772.004, 139.68], ["M9", 772.004, 143.28],
  ["M9", 777.560, 128.88], ["M9", 777.560, 132.48], ["M9", 777.560, 136.08], ["M9", 777.560, 139.68], ["M9", 777.560, 143.28],
  ["M9", 783.116, 128.88], ["M9", 783.116, 132.48], ["M9", 783.116, 136.08], ["M9", 783.116, 139.68], ["M9", 783.116, 143.28],
  ["M9", 822.004, 128.88], ["M9", 822.004, 132.48], ["M9", 822.004, 136.08], ["M9", 822.004, 139.68], ["M9", 822.004, 143.28],
  ["M9", 827.560, 128.88], ["M9", 827.560, 132.48], ["M9", 827.560, 136.08], ["M9", 827.560, 139.68], ["M9", 827.560, 143.28],
  ["M9", 833.116, 128.88], ["M9", 833.116, 132.48], ["M9", 833.116, 136.08], ["M9", 833.116, 139.68], ["M9", 833.116, 143.28],
  ["M9", 872.004, 128.88], ["M9", 872.004, 132.48], ["M9", 872.004, 136.08], ["M9", 872.004, 139.68], ["M9", 872.004, 143.28],
  ["M9", 877.560, 128.88], ["M9", 877.560, 132.48], ["M9", 877.560, 136.08], ["M9", 877.560, 139.68], ["M9", 877.560, 143.28],
  ["M9", 883.116, 128.88], ["M9", 883.116, 132.48], ["M9", 883.116, 136.08], ["M9", 883.116, 139.68], ["M9", 883.116, 143.28],
]
VSS = [
  ["M9", 47.004, 3.88], ["M9", 47.004, 7.48], ["M9", 47.004, 11.08], ["M9", 47.004, 14.68], ["M9", 47.004, 18.28],
  ["M9", 52.560, 3.88], ["M9", 52.560, 7.48], ["M9", 52.560, 11.08], ["M9", 52.560, 14.68], ["M9", 52.560, 18.28],
  ["M9", 58.116, 3.88], ["M9", 58.116, 7.48], ["M9", 58.116, 11.08], ["M9", 58.116, 14.68], ["M9", 58.116, 18.28],
  ["M9", 97.004, 3.88], ["M9", 97.004, 7.48], ["M9", 97.004, 11.08], ["M9", 97.004, 14.68], ["M9", 97.004, 18.28],
  ["M9", 102.560, 3.88], ["M9", 102.560, 7.48], ["M9", 102.560, 11.08], ["M9", 102.560, 14.68], ["M9", 102.560, 18.28],
  ["M9", 108.116, 3.88], ["M9", 108.116, 7.48], ["M9", 108.116, 11.08], ["M9", 108.116, 14.68], ["M9", 108.116, 18.28],
  ["M9", 147.004, 3.88], ["M9", 147.004, 7.48], ["M9", 147.004, 11.08], ["M9", 147.004, 14.68], ["M9", 147.004, 18.28],
  ["M9", 152.560, 3.88], ["M9", 152.560, 7.48], ["M9", 152.560, 11.08], ["M9", 152.560, 14.68], ["M9", 152.560, 18.28],
  ["M9", 158.116, 3.88], ["M9", 158.116, 7.48], ["M9", 158.116, 11.08], ["M9", 158.116, 14.68], ["M9", 158.116, 18.28],
  ["M9", 197.004, 3.88], ["M9", 197.004, 7.48], ["M9", 197.004, 11.08], ["M9", 197.004, 14.68], ["M9", 197.004, 18.28],
  ["M9", 202.560, 3.88], ["M9", 202.560, 7.48], ["M9", 202.560, 11.08], ["M9", 202.560, 14.68], ["M9", 202.560, 18.28],
  ["M9", 208.116, 3.88], ["M9", 208.116, 7.48], ["M9", 208.116, 11.08], ["M9", 208.116, 14.68], ["M9", 208.116, 18.28],
  ["M9", 247.004, 3.88], ["M9", 247.004, 7.48], ["M9", 247.004, 11.08], ["M9", 247.004, 14.68], ["M9", 247.004, 18.28],
  ["M9", 252.560, 3.88], ["M9", 252.560, 7.48], ["M9", 252.560, 11.08], ["M9", 252.560, 14.68], ["M9", 252.560, 18.28],
  ["M9", 258.116, 3.88], ["M9", 258.116, 7.48], ["M9", 258.116, 11.08], ["M9", 258.116, 14.68], ["M9", 258.116, 18.28],
  ["M9", 297.004, 3.88], ["M9", 297.004, 7.48], ["M9", 297.004, 11.08], ["M9", 297.004, 14.68], ["M9", 297.004, 18.28],
  ["M9", 302.560, 3.88], ["M9", 302.560, 7.48], ["M9", 302.560, 11.08], ["M9", 302.560, 14.68], ["M9", 302.560, 18.28],
  ["M9", 308.116, 3.88], ["M9", 308.116, 7.48], ["M9", 308.116, 11.08], ["M9", 308.116, 14.68], ["M9", 308.116, 18.28],
  ["M9", 347.004, 3.88], ["M9", 347.004, 7.48], ["M9", 347.004, 11.08], ["M9", 347.004, 14.68], ["M9", 347.004, 18.28],
  ["M9", 352.560, 3.88], ["M9", 352.560, 7.48], ["M9", 352.560, 11.08], ["M9", 352.560, 14.68], ["M9", 352.560, 18.28],
  ["M9", 358.116, 3.88], ["M9", 358.116, 7.48], ["M9", 358.116, 11.08], ["M9", 358.116, 14.68], ["M9", 358.116, 18.28],
  ["M9", 397.004, 3.88], ["M9", 397.004, 7.48], ["M9", 397.004, 11.08], ["M9", 397.004, 14.68], ["M9", 397.004, 18.28],
  ["M9", 402.560, 3.88], ["M9", 402.560, 7.48], ["M9", 402.560, 11.08], ["M9", 402.560, 14.68], ["M9", 402.560, 18.28],
  ["M9", 408.116, 3.88], ["M9", 408.116, 7.48], ["M9", 408.116, 11.08], ["M9", 408.116, 14.68], ["M9", 408.116, 18.28],
  ["M9", 447.004, 3.88], ["M9", 447.004, 7.48], ["M9", 447.004, 11.08], ["M9", 447.004, 14.68], ["M9", 447.004, 18.28],
  ["M9", 452.560, 3.88], ["M9", 452.560, 7.48], ["M9", 452.560, 11.08], ["M9", 452.560, 14.68], ["M9", 452.560, 18.28],
  ["M9", 458.116, 3.88], ["M9", 458.116, 7.48], ["M9", 458.116, 11.08], ["M9", 458.116, 14.68], ["M9", 458.116, 18.28],
  ["M9", 497.004, 3.88], ["M9", 497.004, 7.48], ["M9", 497.004, 11.08], ["M9", 497.004, 14.68], ["M9", 497.004, 18.28],
  ["M9", 502.560, 3.88], ["M9", 502.560, 7.48], ["M9", 502.560, 11.08], ["M9", 502.560, 14.68], ["M9", 502.560, 18.28],
  ["M9", 508.116, 3.88], ["M9", 508.116, 7.48], ["M9", 508.116, 11.08], ["M9", 508.116, 14.68], ["M9", 508.116, 18.28],
  ["M9", 547.004, 3.88], ["M9", 547.004, 7.48], ["M9", 547.004, 11.08], ["M9", 547.004, 14.68], ["M9", 547.004, 18.28],
  ["M9", 552.560, 3.88], ["M9", 552.560, 7.48], ["M9", 552.560, 11.08], ["M9", 552.560, 14.68], ["M9", 552.560, 18.28],
  ["M9", 558.116, 3.88], ["M9", 558.116, 7.48], ["M9", 558.116, 11.08], ["M9", 558.116, 14.68], ["M9", 558.116, 18.28],
  ["M9", 597.004, 3.88], ["M9", 597.004, 7.48], ["M9", 597.004, 11.08], ["M9", 597.004, 14.68], ["M9", 597.004, 18.28],
  ["M9", 602.560, 3.88], ["M9", 602.560, 7.48], ["M9", 602.560, 11.08], ["M9", 602.560, 14.68], ["M9", 602.560, 18.28],
  ["M9", 608.116, 3.88], ["M9", 608.116, 7.48], ["M9", 608.116, 11.08], ["M9", 608.116, 14.68], ["M9", 608.116, 18.28],
  ["M9", 647.004, 3.88], ["M9", 647.004, 7.48], ["M9", 647.004, 11.08], ["M9", 647.004, 14.68], ["M9", 647.004, 18.28],
  ["M9", 652.560, 3.88], ["M9", 652.560, 7.48], ["M9", 652.560, 11.08], ["M9", 652.560, 14.68], ["M9", 652.560, 18.28],
  ["M9", 658.116, 3.88], ["M9", 658.116, 7.48], ["M9", 658.116, 11.08], ["M9", 658.116, 14.68], ["M9", 658.116, 18.28],
  ["M9", 697.004, 3.88], ["M9", 697.004, 7.48], ["M9", 697.004, 11.08], ["M9", 697.004, 14.68], ["M9", 697.004, 18.28],
  ["M9", 702.560, 3.88], ["M9", 702.560, 7.48], ["M9", 702.560, 11.08], ["M9", 702.560, 14.68], ["M9", 702.560, 18.28],
  ["M9", 708.116, 3.88], ["M9", 708.116, 7.48], ["M9", 708.116, 11.08], ["M9", 708.116, 14.68], ["M9", 708.116, 18.28],
  ["M9", 747.004, 3.88], ["M9", 747.004, 7.48], ["M9", 747.004, 11.08], ["M9", 747.004, 14.68], ["M9", 747.004, 18.28],
  ["M9", 752.560, 3.88], ["M9", 752.560, 7.48], ["M9", 752.560, 11.08], ["M9", 752.560, 14.68], ["M9", 752.560, 18.28],
  ["M9", 758.116, 3.88], ["M9", 758.116, 7.48], ["M9", 758.116, 11.08], ["M9", 758.116, 14.68], ["M9", 758.116, 18.28],
  ["M9", 797.004, 3.88], ["M9", 797.004, 7.48], ["M9", 797.004, 11.08], ["M9", 797.004, 14.68], ["M9", 797.004, 18.28],
  ["M9", 802.560, 3.88], ["M9", 802.560, 7.48], ["M9", 802.560, 11.08], ["M9", 802.560, 14.68], ["M9", 802.560, 18.28],
  ["M9", 808.116, 3.88], ["M9", 808.116, 7.48], ["M9", 808.116, 11.08], ["M9", 808.116, 14.68], ["M9", 808.116, 18.28],
  ["M9", 847.004, 3.88], ["M9", 847.004, 7.48], ["M9", 847.004, 11.08], ["M9", 847.004, 14.68], ["M9", 847.004, 18.28],
  ["M9", 852.560, 3.88], ["M9", 852.560, 7.48], ["M9", 852.560, 11.08], ["M9", 852.560, 14.68], ["M9", 852.560, 18.28],
  ["M9", 858.116, 3.88], ["M9", 858.116, 7.48], ["M9", 858.116, 11.08], ["M9", 858.116, 14.68], ["M9", 858.116, 18.28],
  ["M9", 47.004, 53.88], ["M9", 47.004, 57.48], ["M9", 47.004, 61.08], ["M9", 47.004, 64.68], ["M9", 47.004, 68.28],
  ["M9", 52.560, 53.88], ["M9", 52.560, 57.48], ["M9", 52.560, 61.08], ["M9", 52.560, 64.68], ["M9", 52.560, 68.28],
  ["M9", 58.116, 53.88], ["M9", 58.116, 57.48], ["M9", 58.116, 61.08], ["M9", 58.116, 64.68], ["M9", 58.116, 68.28],
  ["M9", 97.004, 53.88], ["M9", 97.004, 57.48], ["M9", 97.004, 61.08], ["M9", 97.004, 64.68], ["M9", 97.004, 68.28],
  ["M9", 102.560, 53.88], ["M9", 102.560, 57.48], ["M9", 102.560, 61.08], ["M9", 102.560, 64.68], ["M9", 102.560, 68.28],
  ["M9", 108.116, 53.88], ["M9", 108.116, 57.48], ["M9", 108.116, 61.08], ["M9", 108.116, 64.68], ["M9", 108.116, 68.28],
  ["M9", 147.004, 53.88], ["M9", 147.004, 57.48], ["M9", 147.004, 61.08], ["M9", 147.004, 64.68], ["M9", 147.004, 68.28],
  ["M9", 152.560, 53.88], ["M9", 152.560, 57.48], ["M9", 152.560, 61.08], ["M9", 152.560, 64.68], ["M9", 152.560, 68.28],
  ["M9", 158.116, 53.88], ["M9", 158.116, 57.48], ["M9", 158.116, 61.08], ["M9", 158.116, 64.68], ["M9", 158.116, 68.28],
  ["M9", 197.004, 53.88], ["M9", 197.004, 57.48], ["M9", 197.004, 61.08], ["M9", 197.004, 64.68], ["M9", 197.004, 68.28],
  ["M9", 202.560, 53.88], ["M9", 202.560, 57.48], ["M9", 202.560, 61.08], ["M9", 202.560, 64.68], ["M9", 202.560, 68.28],
  ["M9", 208.116, 53.88], ["M9", 208.116, 57.48], ["M9", 208.116, 61.08], ["M9", 208.116, 64.68], ["M9", 208.116, 68.28],
  ["M9", 247.004, 53.88], ["M9", 247.004, 57.48], ["M9", 247.004, 61.08], ["M9", 247.004, 64.68], ["M9", 247.004, 68.28],
  ["M9", 252.560, 53.88], ["M9", 252.560, 57.48], ["M9", 252.560, 61.08], ["M9", 252.560, 64.68], ["M9", 252.560, 68.28],
  ["M9", 258.116, 53.88], ["M9", 258.116, 57.48], ["M9", 258.116, 61.08], ["M9", 258.116, 64.68], ["M9", 258.116, 68.28],
  ["M9", 297.004, 53.88], ["M9", 297.004, 57.48], ["M9", 297.004, 61.08], ["M9", 297.004, 64.68], ["M9", 297.004, 68.28],
  ["M9", 302.560, 53.88], ["M9", 302.560, 57.48], ["M9", 302.560, 61.08], ["M9", 302.560, 64.68], ["M9", 302.560, 68.28],
  ["M9", 308.116, 53.88], ["M9", 308.116, 57.48], ["M9", 308.116, 61.08], ["M9", 308.116, 64.68], ["M9", 308.116, 68.28],
  ["M9", 347.004, 53.88], ["M9", 347.004, 57.48], ["M9", 347.004, 61.08], ["M9", 347.004, 64.68], ["M9", 347.004, 68.28],
  ["M9", 352.560, 53.88], ["M9", 352.560, 57.48], ["M9", 352.560, 61.08], ["M9", 352.560, 64.68], ["M9", 352.560, 68.28],
  ["M9", 358.116, 53.88], ["M9", 358.116, 57.48], ["M9", 358.116, 61.08], ["M9", 358.116, 64.68], ["M9", 358.116, 68.28],
  ["M9", 397.004, 53.88], ["M9", 397.004, 57.48], ["M9", 397.004, 61.08], ["M9", 397.004, 64.68], ["M9", 397.004, 68.28],
  ["M9", 402.560, 53.88], ["M9", 402.560, 57.48], ["M9", 402.560, 61.08], ["M9", 402.560, 64.68], ["M9", 402.560, 68.28],
  ["M9", 408.116, 53.88], ["M9", 408.116, 57.48], ["M9", 408.116, 61.08], ["M9", 408.116, 64.68], ["M9", 408.116, 68.28],
  ["M9", 447.004, 53.88], ["M9", 447.004, 57.48], ["M9", 447.004, 61.08], ["M9", 447.004, 64.68], ["M9", 447.004, 68.28],
  ["M9", 452.560, 53.88], ["M9", 452.560, 57.48], ["M9", 452.560, 61.08], ["M9", 452.560, 64.68], ["M9", 452.560, 68.28],
  ["M9", 458.116, 53.88], ["M9", 458.116, 57.48], ["M9", 458.116, 61.08], ["M9", 458.116, 64.68], ["M9", 458.116, 68.28],
  ["M9", 497.004, 53.88], ["M9", 497.004, 57.48], ["M9", 497.004, 61.08], ["M9", 497.004, 64.68], ["M9", 497.004, 68.28],
  ["M9", 502.560, 53.88], ["M9", 502.560, 57.48], ["M9", 502.560, 61.08], ["M9", 502.560, 64.68], ["M9", 502.560, 68.28],
  ["M9", 508.116, 53.88], ["M9", 508.116, 57.48], ["M9", 508.116, 61.08], ["M9", 508.116, 64.68], ["M9", 508.116, 68.28],
  ["M9", 547.004, 53.88], ["M9", 547.004, 57.48], ["M9", 547.004, 61.08], ["M9", 547.004, 64.68], ["M9", 547.004, 68.28],
  ["M9", 552.560, 53.88], ["M9", 552.560, 57.48], ["M9", 552.560, 61.08], ["M9", 552.560, 64.68], ["M9", 552.560, 68.28],
  ["M9", 558.116, 53.88], ["M9", 558.116, 57.48], ["M9", 558.116, 61.08], ["M9", 558.116, 64.68], ["M9", 558.116, 68.28],
  ["M9", 597.004, 53.88], ["M9", 597.004, 57.48], ["M9", 597.004, 61.08], ["M9", 597.004, 64.68], ["M9", 597.004, 68.28],
  ["M9", 602.560, 53.88], ["M9", 602.560, 57.48], ["M9", 602.560, 61.08], ["M9", 602.560, 64.68], ["M9", 602.560, 68.28],
  ["M9", 608.116, 53.88], ["M9", 608.116, 57.48], ["M9", 608.116, 61.08], ["M9", 608.116, 64.68], ["M9", 608.116, 68.28],
  ["M9", 647.004, 53.88], ["M9", 647.004, 57.48], ["M9", 647.004, 61.08], ["M9", 647.004, 64.68], ["M9", 647.004, 68.28],
  ["M9", 652.560, 53.88], ["M9", 652.560, 57.48], ["M9", 652.560, 61.08], ["M9", 652.560, 64.68], ["M9", 652.560, 68.28],
  ["M9", 658.116, 53.88], ["M9", 658.116, 57.48], ["M9", 658.116, 61.08], ["M9", 658.116, 64.68], ["M9", 658.116, 68.28],
  ["M9", 697.004, 53.88], ["M9", 697.004, 57.48], ["M9", 697.004, 61.08], ["M9", 697.004, 64.68], ["M9", 697.004, 68.28],
  ["M9", 702.560, 53.88], ["M9", 702.560, 57.48], ["M9", 702.560, 61.08], ["M9", 702.560, 64.68], ["M9", 702.560, 68.28],
  ["M9", 708.116, 53.88], ["M9", 708.116, 57.48], ["M9", 708.116, 61.08], ["M9", 708.116, 64.68], ["M9", 708.116, 68.28],
  ["M9", 747.004, 53.88], ["M9", 747.004, 57.48], ["M9", 747.004, 61.08], ["M9", 747.004, 64.68], ["M9", 747.004, 68.28],
  ["M9", 752.560, 53.88], ["M9", 752.560, 57.48], ["M9", 752.560, 61.08], ["M9", 752.560, 64.68], ["M9", 752.560, 68.28],
  ["M9", 758.116, 53.88], ["M9", 758.116, 57.48], ["M9", 758.116, 61.08], ["M9", 758.116, 64.68], ["M9", 758.116, 68.28],
  ["M9", 797.004, 53.88], ["M9", 797.004, 57.48], ["M9", 797.004, 61.08], ["M9", 797.004, 64.68], ["M9", 797.004, 68.28],
  ["M9", 802.560, 53.88], ["M9", 802.560, 57.48], ["M9", 802.560, 61.08], ["M9", 802.560, 64.68], ["M9", 802.560, 68.28],
  ["M9", 808.116, 53.88], ["M9", 808.116, 57.48], ["M9", 808.116, 61.08], ["M9", 808.116, 64.68], ["M9", 808.116, 68.28],
  ["M9", 847.004, 53.88], ["M9", 847.004, 57.48], ["M9", 847.004, 61.08], ["M9", 847.004, 64.68], ["M9", 847.004, 68.28],
  ["M9", 852.560, 53.88], ["M9", 852.560, 57.48], ["M9", 852.560, 61.08], ["M9", 852.560, 64.68], ["M9", 852.560, 68.28],
  ["M9", 858.116, 53.88], ["M9", 858.116, 57.48], ["M9", 858.116, 61.08], ["M9", 858.116, 64.68], ["M9", 858.116, 68.28],
  ["M9", 47.004, 103.88], ["M9", 47.004, 107.48], ["M9", 47.004, 111.08], ["M9", 47.004, 114.68], ["M9", 47.004, 118.28],
  ["M9", 52.560, 103.88], ["M9", 52.560, 107.48], ["M9", 52.560, 111.08], ["M9", 52.560, 114.68], ["M9", 52.560, 118.28],
  ["M9", 58.116, 103.88], ["M9", 58.116, 107.48], ["M9", 58.116, 111.08], ["M9", 58.116, 114.68], ["M9", 58.116, 118.28],
  ["M9", 97.004, 103.88], ["M9", 97.004, 107.48], ["M9", 97.004, 111.08], ["M9", 97.004, 114.68], ["M9", 97.004, 118.28],
  ["M9", 102.560, 103.88], ["M9", 102.560, 107.48], ["M9", 102.560, 111.08], ["M9", 102.560, 114.68], ["M9", 102.560, 118.28],
  ["M9", 108.116, 103.88], ["M9", 108.116, 107.48], ["M9", 108.116, 111.08], ["M9", 108.116, 114.68], ["M9", 108.116, 118.28],
  ["M9", 147.004, 103.88], ["M9", 147.004, 107.48], ["M9", 147.004, 111.08], ["M9", 147.004, 114.68], ["M9", 147.004, 118.28],
  ["M9", 152.560, 103.88], ["M9", 152.560, 107.48], ["M9", 152.560, 111.08], ["M9", 152.560, 114.68], ["M9", 152.560, 118.28],
  ["M9", 158.116, 103.88], ["M9", 158.116, 107.48], ["M9", 158.116, 111.08], ["M9", 158.116, 114.68], ["M9", 158.116, 118.28],
  ["M9", 197.004, 103.88], ["M9", 197.004, 107.48], ["M9", 197.004, 111.08], ["M9", 197.004, 114.68], ["M9", 197.004, 118.28],
  ["M9", 202.560, 103.88], ["M9", 202.560, 107.48], ["M9", 202.560, 111.08], ["M9", 202.560, 114.68], ["M9", 202.560, 118.28],
  ["M9", 208.116, 103.88], ["M9", 208.116, 107.48], ["M9", 208.116, 111.08], ["M9", 208.116, 114.68], ["M9", 208.116, 118.28],
  ["M9", 247.004, 103.88], ["M9", 247.004, 107.48], ["M9", 247.004, 111.08], ["M9", 247.004, 114.68], ["M9", 247.004, 118.28],
  ["M9", 252.560, 103.88], ["M9", 252.560, 107.48], ["M9", 252.560, 111.08], ["M9", 252.560, 114.68], ["M9", 252.560, 118.28],
  ["M9", 258.116, 103.88], ["M9", 258.116, 107.48], ["M9", 258.116, 111.08], ["M9", 258.116, 114.68], ["M9", 258.116, 118.28],
  ["M9", 297.004, 103.88], ["M9", 297.004, 107.48], ["M9", 297.004, 111.08], ["M9", 297.004, 114.68], ["M9", 297.004, 118.28],
  ["M9", 302.560, 103.88], ["M9", 302.560, 107.48], ["M9", 302.560, 111.08], ["M9", 302.560, 114.68], ["M9", 302.560, 118.28],
  ["M9", 308.116, 103.88], ["M9", 308.116, 107.48], ["M9", 308.116, 111.08], ["M9", 308.116, 114.68], ["M9", 308.116, 118.28],
  ["M9", 347.004, 103.88], ["M9", 347.004, 107.48], ["M9", 347.004, 111.08], ["M9", 347.004, 114.68], ["M9", 347.004, 118.28],
  ["M9", 352.560, 103.88], ["M9", 352.560, 107.48], ["M9", 352.560, 111.08], ["M9", 352.560, 114.68], ["M9", 352.560, 118.28],
  ["M9", 358.116, 103.88], ["M9", 358.116, 107.48], ["M9", 358.116, 111.08], ["M9", 358.116, 114.68], ["M9", 358.116, 118.28],
  ["M9", 397.004, 103.88], ["M9", 397.004, 107.48], ["M9", 397.004, 111.08], ["M9", 397.004, 114.68], ["M9", 397.004, 118.28],
  ["M9", 402.560, 103.88], ["M9", 402.560, 107.48], ["M9", 402.560, 111.08], ["M9", 402.560, 114.68], ["M9", 402.560, 118.28],
  ["M9", 408.116, 103.88], ["M9", 408.116, 107.48], ["M9", 408.116, 111.08], ["M9", 408.116, 114.68], ["M9", 408.116, 118.28],
  ["M9", 447.004, 103.88], ["M9", 447.004, 107.48], ["M9", 447.004, 111.08], ["M9", 447.004, 114.68], ["M9", 447.004, 118.28],
  ["M9", 452.560, 103.88], ["M9", 452.560, 107.48], ["M9", 452.560, 111.08], ["M9", 452.560, 114.68], ["M9", 452.560, 118.28],
  ["M9", 458.116, 103.88], ["M9", 458.116, 107.48], ["M9", 458.116, 111.08], ["M9", 458.116, 114.68], ["M9", 458.116, 118.28],
  ["M9", 497.004, 103.88], ["M9", 497.004, 107.48], ["M9", 497.004, 111.08], ["M9", 497.004, 114.68], ["M9", 497.004, 118.28],
  ["M9", 502.560, 103.88], ["M9", 502.560, 107.48], ["M9", 502.560, 111.08], ["M9", 502.560, 114.68], ["M9", 502.560, 118.28],
  ["M9", 508.116, 103.88], ["M9", 508.116, 107.48], ["M9", 508.116, 111.08], ["M9", 508.116, 114.68], ["M9", 508.116, 118.28],
  ["M9", 547.004, 103.88], ["M9", 547.004, 107.48], ["M9", 547.004, 111.08], ["M9", 547.004, 114.68], ["M9", 547.004, 118.28],
  ["M9", 552.560, 103.88], ["M9", 552.560, 107.48], ["M9", 552.560, 111.08], ["M9", 552.560, 114.68], ["M9", 552.560, 118.28],
  ["M9", 558.116, 103.88], ["M9", 558.116, 107.48], ["M9", 558.116, 111.08], ["M9", 558.116, 114.68], ["M9", 558.116, 118.28],
  ["M9", 597.004, 103.88], ["M9", 597.004, 107.48], ["M9", 597.004, 111.08], ["M9", 597.004, 114.68], ["M9", 597.004, 118.28],
  ["M9", 602.560, 103.88], ["M9", 602.560, 107.48], ["M9", 602.560, 111.08], ["M9", 602.560, 114.68], ["M9", 602.560, 118.28],
  ["M9", 608.116, 103.88], ["M9", 608.116, 107.48], ["M9", 608.116, 111.08], ["M9", 608.116, 114.68], ["M9", 608.116, 118.28],
  ["M9", 647.004, 103.88], ["M9", 647.004, 107.48], ["M9", 647.004, 111.08], ["M9", 647.004, 114.68], ["M9", 647.004, 118.28],
  ["M9", 652.560, 103.88], ["M9", 652.560, 107.48], ["M9", 652.560, 111.08], ["M9", 652.560, 114.68], ["M9", 652.560, 118.28],
  ["M9", 658.116, 103.88], ["M9", 658.116, 107.48], ["M9", 658.116, 111.08], ["M9", 658.116, 114.68], ["M9", 658.116, 118.28],
  ["M9", 697.004, 103.88], ["M9", 697.004, 107.48], ["M9", 697.004, 111.08], ["M9", 697.004, 114.68], ["M9", 697.004, 118.28],
  ["M9", 702.560, 103.88], ["M9", 702.560, 107.48], ["M9", 702.560, 111.08], ["M9", 702.560, 114.68], ["M9", 702.560, 118.28],
  ["M9", 708.116, 103.88], ["M9", 708.116, 107.48], ["M9", 708.116, 111.08], ["M9", 708.116, 114.68], ["M9", 708.116, 118.28],
  ["M9", 747.004, 103.88], ["M9", 747.004, 107.48], ["M9", 747.004, 111.08], ["M9", 747.004, 114.68], ["M9", 747.004, 118.28],
  ["M9", 752.560, 103.88], ["M9", 752.560, 107.48], ["M9", 752.560, 111.08], ["M9", 752.560, 114.68], ["M9", 752.560, 118.28],
  ["M9", 758.116, 103.88], ["M9", 758.116, 107.48], ["M9", 758.116, 111.08], ["M9", 758.116, 114.68], ["M9", 758.116, 118.28],
  ["M9", 797.004, 103.88], ["M9", 797.004, 107.48], ["M9", 797.004, 111.08], ["M9", 797.004, 114.68], ["M9", 797.004, 118.28],
  ["M9", 802.560, 103.88], ["M9", 802.560, 107.48], ["M9", 802.560, 111.08], ["M9", 802.560, 114.68], ["M9", 802.560, 118.28],
  ["M9", 808.116, 103.88], ["M9", 808.116, 107.48], ["M9", 808.116, 111.08], ["M9", 808.116, 114.68], ["M9", 808.116, 118.28],
  ["M9", 847.004, 103.88], ["M9", 847.004, 107.48], ["M9", 847.004, 111.08], ["M9", 847.004, 114.68], ["M9", 847.004, 118.28],
  ["M9", 852.560, 103.88], ["M9", 852.560, 107.48], ["M9", 852.560, 111.08], ["M9", 852.560, 114.68], ["M9", 852.560, 118.28],
  ["M9", 858.116, 103.88], ["M9", 858.116, 107.48], ["M9", 858.116, 111.08], ["M9", 858.116, 114.68], ["M9", 858.116, 118.28],
  ["M9", 47.004, 153.88], ["M9", 47.004, 157.48], ["M9", 47.004, 161.08], ["M9", 47.004, 164.68], ["M9", 47.004, 168.28],
  ["M9", 52.560, 153.88], ["M9", 52.560, 157.48], ["M9", 52.560, 161.08], ["M9", 52.560, 164.68], ["M9", 52.560, 168.28],
  ["M9", 58.116, 153.88], ["M9", 58.116, 157.48], ["M9", 58.116, 161.08], ["M9", 58.116, 164.68], ["M9", 58.116, 168.28],
  ["M9", 97.004, 153.88], ["M9", 97.004, 157.48], ["M9", 97.004, 161.08], ["M9", 97.004, 164.68], ["M9", 97.004, 168.28],
  ["M9", 102.560, 153.88], ["M9", 102.560, 157.48], ["M9", 102.560, 161.08], ["M9", 102.560, 164.68], ["M9", 102.560, 168.28],
  ["M9", 108.116, 153.88], ["M9", 108.116, 157.48], ["M9", 108.116, 161.08], ["M9", 108.116, 164.68], ["M9", 108.116, 168.28],
  ["M9", 147.004, 153.88], ["M9", 147.004, 157.48], ["M9", 147.004, 161.08], ["M9", 147.004, 164.68], ["M9", 147.004, 168.28],
  ["M9", 152.560, 153.88], ["M9", 152.560, 157.48], ["M9", 152.560, 161.08], ["M9", 152.560, 164.68], ["M9", 152.560, 168.28],
  ["M9", 158.116, 153.88], ["M9", 158.116, 157.48], ["M9", 158.116, 161.08], ["M9", 158.116, 164.68], ["M9", 158.116, 168.28],
  ["M9", 197.004, 153.88], ["M9", 197.004, 157.48], ["M9", 197.004, 161.08], ["M9", 197.004, 164.68], ["M9", 197.004, 168.28],
  ["M9", 202.560, 153.88], ["M9", 202.560, 157.48], ["M9", 202.560, 161.08], ["M9", 202.560, 164.68], ["M9", 202.560, 168.28],
  ["M9", 208.116, 153.88], ["M9", 208.116, 157.48], ["M9", 208.116, 161.08], ["M9", 208.116, 164.68], ["M9", 208.116, 168.28],
  ["M9", 247.004, 153.88], ["M9", 247.004, 157.48], ["M9", 247.004, 161.08], ["M9", 247.004, 164.68], ["M9", 247.004, 168.28],
  ["M9", 252.560, 153.88], ["M9", 252.560, 157.48], ["M9", 252.560, 161.08], ["M9", 252.560, 164.68], ["M9", 252.560, 168.28],
  ["M9", 258.116, 153.88], ["M9", 258.116, 157.48], ["M9", 258.116, 161.08], ["M9", 258.116, 164.68], ["M9", 258.116, 168.28],
  ["M9", 297.004, 153.88], ["M9", 297.004, 157.48], ["M9", 297.004, 161.08], ["M9", 297.004, 164.68], ["M9", 297.004, 168.28],
  ["M9", 302.560, 153.88], ["M9", 302.560, 157.48], ["M9", 302.560, 161.08], ["M9", 302.560, 164.68], ["M9", 302.560, 168.28],
  ["M9", 308.116, 153.88], ["M9", 308.116, 157.48], ["M9", 308.116, 161.08], ["M9", 308.116, 164.68], ["M9", 308.116, 168.28],
  ["M9", 347.004, 153.88], ["M9", 347.004, 157.48], ["M9", 347.004, 161.08], ["M9", 347.004, 164.68], ["M9", 347.004, 168.28],
  ["M9", 352.560, 153.88], ["M9", 352.560, 157.48], ["M9", 352.560, 161.08], ["M9", 352.560, 164.68], ["M9", 352.560, 168.28],
  ["M9", 358.116, 153.88], ["M9", 358.116, 157.48], ["M9", 358.116, 161.08], ["M9", 358.116, 164.68], ["M9", 358.116, 168.28],
  ["M9", 397.004, 153.88], ["M9", 397.004, 157.48], ["M9", 397.004, 161.08], ["M9", 397.004, 164.68], ["M9", 397.004, 168.28],
  ["M9", 402.560, 153.88], ["M9", 402.560, 157.48], ["M9", 402.560, 161.08], ["M9", 402.560, 164.68], ["M9", 402.560, 168.28],
  ["M9", 408.116, 153.88], ["M9", 408.116, 157.48], ["M9", 408.116, 161.08], ["M9", 408.116, 164.68], ["M9", 408.116, 168.28],
  ["M9", 447.004, 153.88], ["M9", 447.004, 157.48], ["M9", 447.004, 161.08], ["M9", 447.004, 164.68], ["M9", 447.004, 168.28],
  ["M9", 452.560, 153.88], ["M9", 452.560, 157.48], ["M9", 452.560, 161.08], ["M9", 452.560, 164.68], ["M9", 452.560, 168.28],
  ["M9", 458.116, 153.88], ["M9", 458.116, 157.48], ["M9", 458.116, 161.08], ["M9", 458.116, 164.68], ["M9", 458.116, 168.28],
  ["M9", 497.004, 153.88], ["M9", 497.004, 157.48], ["M9", 497.004, 161.08], ["M9", 497.004, 164.68], ["M9", 497.004, 168.28],
  ["M9", 502.560, 153.88], ["M9", 502.560, 157.48], ["M9", 502.560, 161.08], ["M9", 502.560, 164.68], ["M9", 502.560, 168.28],
  ["M9", 508.116, 153.88], ["M9", 508.116, 157.48], ["M9", 508.116, 161.08], ["M9", 508.116, 164.68], ["M9", 508.116, 168.28],
  ["M9", 547.004, 153.88], ["M9", 547.004, 157.48], ["M9", 547.004, 161.08], ["M9", 547.004, 164.68], ["M9", 547.004, 168.28],
  ["M9", 552.560, 153.88], ["M9", 552.560, 157.48], ["M9", 552.560, 161.08], ["M9", 552.560, 164.68], ["M9", 552.560, 168.28],
  ["M9", 558.116, 153.88], ["M9", 558.116, 157.48], ["M9", 558.116, 161.08], ["M9", 558.116, 164.68], ["M9", 558.116, 168.28],
  ["M9", 597.004, 153.88], ["M9", 597.004, 157.48], ["M9", 597.004, 161.08], ["M9", 597.004, 164.68], ["M9", 597.004, 168.28],
  ["M9", 602.560, 153.88], ["M9", 602.560, 157.48], ["M9", 602.560, 161.08], ["M9", 602.560, 164.68], ["M9", 602.560, 168.28],
  ["M9", 608.116, 153.88], ["M9", 608.116, 157.48], ["M9", 608.116, 161.08], ["M9", 608.116, 164.68], ["M9", 608.116, 168.28],
  ["M9", 647.004, 153.88], ["M9", 647.004, 157.48], ["M9", 647.004, 161.08], ["M9", 647.004, 164.68], ["M9", 647.004, 168.28],
  ["M9", 652.560, 153.88], ["M9", 652.560, 157.48], ["M9", 652.560, 161.08], ["M9", 652.560, 164.68], ["M9", 652.560, 168.28],
  ["M9", 658.116, 153.88], ["M9", 658.116, 157.48], ["M9", 658.116, 161.08], ["M9", 658.116, 164.68], ["M9", 658.116, 168.28],
  ["M9", 697.004, 153.88], ["M9", 697.004, 157.48], ["M9", 697.004, 161.08], ["M9", 697.004, 164.68], ["M9", 697.004, 168.28],
  ["M9", 702.560, 153.88], ["M9", 702.560, 157.48], ["M9", 702.560, 161.08], ["M9", 702.560, 164.68], ["M9", 702.560, 168.28],
  ["M9", 708.116, 153.88], ["M9", 708.116, 157.48], ["M9", 708.116, 161.08], ["M9", 708.116, 164.68], ["M9", 708.116, 168.28],
  ["M9", 747.004, 153.88], ["M9", 747.004, 157.48], ["M9", 747.004, 161.08], ["M9", 747.004, 164.68], ["M9", 747.004, 168.28],
  ["M9", 752.560, 153.88], ["M9", 752.560, 157.48], ["M9", 752.560, 161.08], ["M9", 752.560, 164.68], ["M9", 752.560, 168.28],
  ["M9", 758.116, 153.88], ["M9", 758.116, 157.48], ["M9", 758.116, 161.08], ["M9", 758.116, 164.68], ["M9", 758.116, 168.28],
  ["M9", 797.004, 153.88], ["M9", 797.004, 157.48], ["M9", 797.004, 161.08], ["M9", 797.004, 164.68], ["M9", 797.004, 168.28],
  ["M9", 802.560, 153.88], ["M9", 802.560, 157.48], ["M9", 802.560, 161.08], ["M9", 802.560, 164.68], ["M9", 802.560, 168.28],
  ["M9", 808.116, 153.88], ["M9", 808.116, 157.48], ["M9", 808.116, 161.08], ["M9", 808.116, 164.68], ["M9", 808.116, 168.28],
  ["M9", 847.004, 153.88], ["M9", 847.004, 157.48], ["M9", 847.004, 161.08], ["M9", 847.004, 164.68], ["M9", 847.004, 168.28],
  ["M9", 852.560, 153.88], ["M9", 852.560, 157.48], ["M9", 852.560, 161.08], ["M9", 852.560, 164.68], ["M9", 852.560, 168.28],
  ["M9", 858.116, 153.88], ["M9", 858.116, 157.48], ["M9", 858.116, 161.08], ["M9", 858.116, 164.68], ["M9", 858.116, 168.28],
]
# END BUMP SOURCES
