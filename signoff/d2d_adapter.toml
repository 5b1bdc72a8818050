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
# The bumps, VDD and VSS each on a 50 um pitch, stand on the crossings of their rail's M9 and M8 straps.
# Each bump feeds its M9 strap at the centre and at both edges of a 16 um pad.
[power.sources]
VDD = [
  ["M9", 36.08, 28.88], ["M9", 36.08, 36.08], ["M9", 36.08, 43.28],
  ["M9", 86.08, 28.88], ["M9", 86.08, 36.08], ["M9", 86.08, 43.28],
  ["M9", 136.08, 28.88], ["M9", 136.08, 36.08], ["M9", 136.08, 43.28],
  ["M9", 186.08, 28.88], ["M9", 186.08, 36.08], ["M9", 186.08, 43.28],
  ["M9", 236.08, 28.88], ["M9", 236.08, 36.08], ["M9", 236.08, 43.28],
  ["M9", 286.08, 28.88], ["M9", 286.08, 36.08], ["M9", 286.08, 43.28],
  ["M9", 336.08, 28.88], ["M9", 336.08, 36.08], ["M9", 336.08, 43.28],
  ["M9", 386.08, 28.88], ["M9", 386.08, 36.08], ["M9", 386.08, 43.28],
  ["M9", 436.08, 28.88], ["M9", 436.08, 36.08], ["M9", 436.08, 43.28],
  ["M9", 486.08, 28.88], ["M9", 486.08, 36.08], ["M9", 486.08, 43.28],
  ["M9", 536.08, 28.88], ["M9", 536.08, 36.08], ["M9", 536.08, 43.28],
  ["M9", 586.08, 28.88], ["M9", 586.08, 36.08], ["M9", 586.08, 43.28],
  ["M9", 636.08, 28.88], ["M9", 636.08, 36.08], ["M9", 636.08, 43.28],
  ["M9", 686.08, 28.88], ["M9", 686.08, 36.08], ["M9", 686.08, 43.28],
  ["M9", 736.08, 28.88], ["M9", 736.08, 36.08], ["M9", 736.08, 43.28],
  ["M9", 786.08, 28.88], ["M9", 786.08, 36.08], ["M9", 786.08, 43.28],
  ["M9", 836.08, 28.88], ["M9", 836.08, 36.08], ["M9", 836.08, 43.28],
  ["M9", 886.08, 28.88], ["M9", 886.08, 36.08], ["M9", 886.08, 43.28],
  ["M9", 36.08, 78.88], ["M9", 36.08, 86.08], ["M9", 36.08, 93.28],
  ["M9", 86.08, 78.88], ["M9", 86.08, 86.08], ["M9", 86.08, 93.28],
  ["M9", 136.08, 78.88], ["M9", 136.08, 86.08], ["M9", 136.08, 93.28],
  ["M9", 186.08, 78.88], ["M9", 186.08, 86.08], ["M9", 186.08, 93.28],
  ["M9", 236.08, 78.88], ["M9", 236.08, 86.08], ["M9", 236.08, 93.28],
  ["M9", 286.08, 78.88], ["M9", 286.08, 86.08], ["M9", 286.08, 93.28],
  ["M9", 336.08, 78.88], ["M9", 336.08, 86.08], ["M9", 336.08, 93.28],
  ["M9", 386.08, 78.88], ["M9", 386.08, 86.08], ["M9", 386.08, 93.28],
  ["M9", 436.08, 78.88], ["M9", 436.08, 86.08], ["M9", 436.08, 93.28],
  ["M9", 486.08, 78.88], ["M9", 486.08, 86.08], ["M9", 486.08, 93.28],
  ["M9", 536.08, 78.88], ["M9", 536.08, 86.08], ["M9", 536.08, 93.28],
  ["M9", 586.08, 78.88], ["M9", 586.08, 86.08], ["M9", 586.08, 93.28],
  ["M9", 636.08, 78.88], ["M9", 636.08, 86.08], ["M9", 636.08, 93.28],
  ["M9", 686.08, 78.88], ["M9", 686.08, 86.08], ["M9", 686.08, 93.28],
  ["M9", 736.08, 78.88], ["M9", 736.08, 86.08], ["M9", 736.08, 93.28],
  ["M9", 786.08, 78.88], ["M9", 786.08, 86.08], ["M9", 786.08, 93.28],
  ["M9", 836.08, 78.88], ["M9", 836.08, 86.08], ["M9", 836.08, 93.28],
  ["M9", 886.08, 78.88], ["M9", 886.08, 86.08], ["M9", 886.08, 93.28],
  ["M9", 36.08, 128.88], ["M9", 36.08, 136.08], ["M9", 36.08, 143.28],
  ["M9", 86.08, 128.88], ["M9", 86.08, 136.08], ["M9", 86.08, 143.28],
  ["M9", 136.08, 128.88], ["M9", 136.08, 136.08], ["M9", 136.08, 143.28],
  ["M9", 186.08, 128.88], ["M9", 186.08, 136.08], ["M9", 186.08, 143.28],
  ["M9", 236.08, 128.88], ["M9", 236.08, 136.08], ["M9", 236.08, 143.28],
  ["M9", 286.08, 128.88], ["M9", 286.08, 136.08], ["M9", 286.08, 143.28],
  ["M9", 336.08, 128.88], ["M9", 336.08, 136.08], ["M9", 336.08, 143.28],
  ["M9", 386.08, 128.88], ["M9", 386.08, 136.08], ["M9", 386.08, 143.28],
  ["M9", 436.08, 128.88], ["M9", 436.08, 136.08], ["M9", 436.08, 143.28],
  ["M9", 486.08, 128.88], ["M9", 486.08, 136.08], ["M9", 486.08, 143.28],
  ["M9", 536.08, 128.88], ["M9", 536.08, 136.08], ["M9", 536.08, 143.28],
  ["M9", 586.08, 128.88], ["M9", 586.08, 136.08], ["M9", 586.08, 143.28],
  ["M9", 636.08, 128.88], ["M9", 636.08, 136.08], ["M9", 636.08, 143.28],
  ["M9", 686.08, 128.88], ["M9", 686.08, 136.08], ["M9", 686.08, 143.28],
  ["M9", 736.08, 128.88], ["M9", 736.08, 136.08], ["M9", 736.08, 143.28],
  ["M9", 786.08, 128.88], ["M9", 786.08, 136.08], ["M9", 786.08, 143.28],
  ["M9", 836.08, 128.88], ["M9", 836.08, 136.08], ["M9", 836.08, 143.28],
  ["M9", 886.08, 128.88], ["M9", 886.08, 136.08], ["M9", 886.08, 143.28],
]
VSS = [
  ["M9", 11.08, 3.88], ["M9", 11.08, 11.08], ["M9", 11.08, 18.28],
  ["M9", 61.08, 3.88], ["M9", 61.08, 11.08], ["M9", 61.08, 18.28],
  ["M9", 111.08, 3.88], ["M9", 111.08, 11.08], ["M9", 111.08, 18.28],
  ["M9", 161.08, 3.88], ["M9", 161.08, 11.08], ["M9", 161.08, 18.28],
  ["M9", 211.08, 3.88], ["M9", 211.08, 11.08], ["M9", 211.08, 18.28],
  ["M9", 261.08, 3.88], ["M9", 261.08, 11.08], ["M9", 261.08, 18.28],
  ["M9", 311.08, 3.88], ["M9", 311.08, 11.08], ["M9", 311.08, 18.28],
  ["M9", 361.08, 3.88], ["M9", 361.08, 11.08], ["M9", 361.08, 18.28],
  ["M9", 411.08, 3.88], ["M9", 411.08, 11.08], ["M9", 411.08, 18.28],
  ["M9", 461.08, 3.88], ["M9", 461.08, 11.08], ["M9", 461.08, 18.28],
  ["M9", 511.08, 3.88], ["M9", 511.08, 11.08], ["M9", 511.08, 18.28],
  ["M9", 561.08, 3.88], ["M9", 561.08, 11.08], ["M9", 561.08, 18.28],
  ["M9", 611.08, 3.88], ["M9", 611.08, 11.08], ["M9", 611.08, 18.28],
  ["M9", 661.08, 3.88], ["M9", 661.08, 11.08], ["M9", 661.08, 18.28],
  ["M9", 711.08, 3.88], ["M9", 711.08, 11.08], ["M9", 711.08, 18.28],
  ["M9", 761.08, 3.88], ["M9", 761.08, 11.08], ["M9", 761.08, 18.28],
  ["M9", 811.08, 3.88], ["M9", 811.08, 11.08], ["M9", 811.08, 18.28],
  ["M9", 861.08, 3.88], ["M9", 861.08, 11.08], ["M9", 861.08, 18.28],
  ["M9", 11.08, 53.88], ["M9", 11.08, 61.08], ["M9", 11.08, 68.28],
  ["M9", 61.08, 53.88], ["M9", 61.08, 61.08], ["M9", 61.08, 68.28],
  ["M9", 111.08, 53.88], ["M9", 111.08, 61.08], ["M9", 111.08, 68.28],
  ["M9", 161.08, 53.88], ["M9", 161.08, 61.08], ["M9", 161.08, 68.28],
  ["M9", 211.08, 53.88], ["M9", 211.08, 61.08], ["M9", 211.08, 68.28],
  ["M9", 261.08, 53.88], ["M9", 261.08, 61.08], ["M9", 261.08, 68.28],
  ["M9", 311.08, 53.88], ["M9", 311.08, 61.08], ["M9", 311.08, 68.28],
  ["M9", 361.08, 53.88], ["M9", 361.08, 61.08], ["M9", 361.08, 68.28],
  ["M9", 411.08, 53.88], ["M9", 411.08, 61.08], ["M9", 411.08, 68.28],
  ["M9", 461.08, 53.88], ["M9", 461.08, 61.08], ["M9", 461.08, 68.28],
  ["M9", 511.08, 53.88], ["M9", 511.08, 61.08], ["M9", 511.08, 68.28],
  ["M9", 561.08, 53.88], ["M9", 561.08, 61.08], ["M9", 561.08, 68.28],
  ["M9", 611.08, 53.88], ["M9", 611.08, 61.08], ["M9", 611.08, 68.28],
  ["M9", 661.08, 53.88], ["M9", 661.08, 61.08], ["M9", 661.08, 68.28],
  ["M9", 711.08, 53.88], ["M9", 711.08, 61.08], ["M9", 711.08, 68.28],
  ["M9", 761.08, 53.88], ["M9", 761.08, 61.08], ["M9", 761.08, 68.28],
  ["M9", 811.08, 53.88], ["M9", 811.08, 61.08], ["M9", 811.08, 68.28],
  ["M9", 861.08, 53.88], ["M9", 861.08, 61.08], ["M9", 861.08, 68.28],
  ["M9", 11.08, 103.88], ["M9", 11.08, 111.08], ["M9", 11.08, 118.28],
  ["M9", 61.08, 103.88], ["M9", 61.08, 111.08], ["M9", 61.08, 118.28],
  ["M9", 111.08, 103.88], ["M9", 111.08, 111.08], ["M9", 111.08, 118.28],
  ["M9", 161.08, 103.88], ["M9", 161.08, 111.08], ["M9", 161.08, 118.28],
  ["M9", 211.08, 103.88], ["M9", 211.08, 111.08], ["M9", 211.08, 118.28],
  ["M9", 261.08, 103.88], ["M9", 261.08, 111.08], ["M9", 261.08, 118.28],
  ["M9", 311.08, 103.88], ["M9", 311.08, 111.08], ["M9", 311.08, 118.28],
  ["M9", 361.08, 103.88], ["M9", 361.08, 111.08], ["M9", 361.08, 118.28],
  ["M9", 411.08, 103.88], ["M9", 411.08, 111.08], ["M9", 411.08, 118.28],
  ["M9", 461.08, 103.88], ["M9", 461.08, 111.08], ["M9", 461.08, 118.28],
  ["M9", 511.08, 103.88], ["M9", 511.08, 111.08], ["M9", 511.08, 118.28],
  ["M9", 561.08, 103.88], ["M9", 561.08, 111.08], ["M9", 561.08, 118.28],
  ["M9", 611.08, 103.88], ["M9", 611.08, 111.08], ["M9", 611.08, 118.28],
  ["M9", 661.08, 103.88], ["M9", 661.08, 111.08], ["M9", 661.08, 118.28],
  ["M9", 711.08, 103.88], ["M9", 711.08, 111.08], ["M9", 711.08, 118.28],
  ["M9", 761.08, 103.88], ["M9", 761.08, 111.08], ["M9", 761.08, 118.28],
  ["M9", 811.08, 103.88], ["M9", 811.08, 111.08], ["M9", 811.08, 118.28],
  ["M9", 861.08, 103.88], ["M9", 861.08, 111.08], ["M9", 861.08, 118.28],
  ["M9", 11.08, 153.88], ["M9", 11.08, 161.08], ["M9", 11.08, 168.28],
  ["M9", 61.08, 153.88], ["M9", 61.08, 161.08], ["M9", 61.08, 168.28],
  ["M9", 111.08, 153.88], ["M9", 111.08, 161.08], ["M9", 111.08, 168.28],
  ["M9", 161.08, 153.88], ["M9", 161.08, 161.08], ["M9", 161.08, 168.28],
  ["M9", 211.08, 153.88], ["M9", 211.08, 161.08], ["M9", 211.08, 168.28],
  ["M9", 261.08, 153.88], ["M9", 261.08, 161.08], ["M9", 261.08, 168.28],
  ["M9", 311.08, 153.88], ["M9", 311.08, 161.08], ["M9", 311.08, 168.28],
  ["M9", 361.08, 153.88], ["M9", 361.08, 161.08], ["M9", 361.08, 168.28],
  ["M9", 411.08, 153.88], ["M9", 411.08, 161.08], ["M9", 411.08, 168.28],
  ["M9", 461.08, 153.88], ["M9", 461.08, 161.08], ["M9", 461.08, 168.28],
  ["M9", 511.08, 153.88], ["M9", 511.08, 161.08], ["M9", 511.08, 168.28],
  ["M9", 561.08, 153.88], ["M9", 561.08, 161.08], ["M9", 561.08, 168.28],
  ["M9", 611.08, 153.88], ["M9", 611.08, 161.08], ["M9", 611.08, 168.28],
  ["M9", 661.08, 153.88], ["M9", 661.08, 161.08], ["M9", 661.08, 168.28],
  ["M9", 711.08, 153.88], ["M9", 711.08, 161.08], ["M9", 711.08, 168.28],
  ["M9", 761.08, 153.88], ["M9", 761.08, 161.08], ["M9", 761.08, 168.28],
  ["M9", 811.08, 153.88], ["M9", 811.08, 161.08], ["M9", 811.08, 168.28],
  ["M9", 861.08, 153.88], ["M9", 861.08, 161.08], ["M9", 861.08, 168.28],
]
