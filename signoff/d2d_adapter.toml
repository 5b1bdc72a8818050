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
# Each bump's pad lands on the three M9 straps of its rail under it, and feeds each at five points.
# BEGIN BUMP SOURCES
# Written by scripts/bump_sources.py: edit the script, not these lines.
[power.sources]
VDD = [
  ["M9", 30.524, 28.88], ["M9", 30.524, 32.48], ["M9", 30.524, 36.08], ["M9", 30.524, 39.68], ["M9", 30.524, 43.28],
  ["M9", 36.080, 28.88], ["M9", 36.080, 32.48], ["M9", 36.080, 36.08], ["M9", 36.080, 39.68], ["M9", 36.080, 43.28],
  ["M9", 41.636, 28.88], ["M9", 41.636, 32.48], ["M9", 41.636, 36.08], ["M9", 41.636, 39.68], ["M9", 41.636, 43.28],
  ["M9", 80.524, 28.88], ["M9", 80.524, 32.48], ["M9", 80.524, 36.08], ["M9", 80.524, 39.68], ["M9", 80.524, 43.28],
  ["M9", 86.080, 28.88], ["M9", 86.080, 32.48], ["M9", 86.080, 36.08], ["M9", 86.080, 39.68], ["M9", 86.080, 43.28],
  ["M9", 91.636, 28.88], ["M9", 91.636, 32.48], ["M9", 91.636, 36.08], ["M9", 91.636, 39.68], ["M9", 91.636, 43.28],
  ["M9", 130.524, 28.88], ["M9", 130.524, 32.48], ["M9", 130.524, 36.08], ["M9", 130.524, 39.68], ["M9", 130.524, 43.28],
  ["M9", 136.080, 28.88], ["M9", 136.080, 32.48], ["M9", 136.080, 36.08], ["M9", 136.080, 39.68], ["M9", 136.080, 43.28],
  ["M9", 141.636, 28.88], ["M9", 141.636, 32.48], ["M9", 141.636, 36.08], ["M9", 141.636, 39.68], ["M9", 141.636, 43.28],
  ["M9", 180.524, 28.88], ["M9", 180.524, 32.48], ["M9", 180.524, 36.08], ["M9", 180.524, 39.68], ["M9", 180.524, 43.28],
  ["M9", 186.080, 28.88], ["M9", 186.080, 32.48], ["M9", 186.080, 36.08], ["M9", 186.080, 39.68], ["M9", 186.080, 43.28],
  ["M9", 191.636, 28.88], ["M9", 191.636, 32.48], ["M9", 191.636, 36.08], ["M9", 191.636, 39.68], ["M9", 191.636, 43.28],
  ["M9", 230.524, 28.88], ["M9", 230.524, 32.48], ["M9", 230.524, 36.08], ["M9", 230.524, 39.68], ["M9", 230.524, 43.28],
  ["M9", 236.080, 28.88], ["M9", 236.080, 32.48], ["M9", 236.080, 36.08], ["M9", 236.080, 39.68], ["M9", 236.080, 43.28],
  ["M9", 241.636, 28.88], ["M9", 241.636, 32.48], ["M9", 241.636, 36.08], ["M9", 241.636, 39.68], ["M9", 241.636, 43.28],
  ["M9", 280.524, 28.88], ["M9", 280.524, 32.48], ["M9", 280.524, 36.08], ["M9", 280.524, 39.68], ["M9", 280.524, 43.28],
  ["M9", 286.080, 28.88], ["M9", 286.080, 32.48], ["M9", 286.080, 36.08], ["M9", 286.080, 39.68], ["M9", 286.080, 43.28],
  ["M9", 291.636, 28.88], ["M9", 291.636, 32.48], ["M9", 291.636, 36.08], ["M9", 291.636, 39.68], ["M9", 291.636, 43.28],
  ["M9", 330.524, 28.88], ["M9", 330.524, 32.48], ["M9", 330.524, 36.08], ["M9", 330.524, 39.68], ["M9", 330.524, 43.28],
  ["M9", 336.080, 28.88], ["M9", 336.080, 32.48], ["M9", 336.080, 36.08], ["M9", 336.080, 39.68], ["M9", 336.080, 43.28],
  ["M9", 341.636, 28.88], ["M9", 341.636, 32.48], ["M9", 341.636, 36.08], ["M9", 341.636, 39.68], ["M9", 341.636, 43.28],
  ["M9", 380.524, 28.88], ["M9", 380.524, 32.48], ["M9", 380.524, 36.08], ["M9", 380.524, 39.68], ["M9", 380.524, 43.28],
  ["M9", 386.080, 28.88], ["M9", 386.080, 32.48], ["M9", 386.080, 36.08], ["M9", 386.080, 39.68], ["M9", 386.080, 43.28],
  ["M9", 391.636, 28.88], ["M9", 391.636, 32.48], ["M9", 391.636, 36.08], ["M9", 391.636, 39.68], ["M9", 391.636, 43.28],
  ["M9", 430.524, 28.88], ["M9", 430.524, 32.48], ["M9", 430.524, 36.08], ["M9", 430.524, 39.68], ["M9", 430.524, 43.28],
  ["M9", 436.080, 28.88], ["M9", 436.080, 32.48], ["M9", 436.080, 36.08], ["M9", 436.080, 39.68], ["M9", 436.080, 43.28],
  ["M9", 441.636, 28.88], ["M9", 441.636, 32.48], ["M9", 441.636, 36.08], ["M9", 441.636, 39.68], ["M9", 441.636, 43.28],
  ["M9", 480.524, 28.88], ["M9", 480.524, 32.48], ["M9", 480.524, 36.08], ["M9", 480.524, 39.68], ["M9", 480.524, 43.28],
  ["M9", 486.080, 28.88], ["M9", 486.080, 32.48], ["M9", 486.080, 36.08], ["M9", 486.080, 39.68], ["M9", 486.080, 43.28],
  ["M9", 491.636, 28.88], ["M9", 491.636, 32.48], ["M9", 491.636, 36.08], ["M9", 491.636, 39.68], ["M9", 491.636, 43.28],
  ["M9", 530.524, 28.88], ["M9", 530.524, 32.48], ["M9", 530.524, 36.08], ["M9", 530.524, 39.68], ["M9", 530.524, 43.28],
  ["M9", 536.080, 28.88], ["M9", 536.080, 32.48], ["M9", 536.080, 36.08], ["M9", 536.080, 39.68], ["M9", 536.080, 43.28],
  ["M9", 541.636, 28.88], ["M9", 541.636, 32.48], ["M9", 541.636, 36.08], ["M9", 541.636, 39.68], ["M9", 541.636, 43.28],
  ["M9", 580.524, 28.88], ["M9", 580.524, 32.48], ["M9", 580.524, 36.08], ["M9", 580.524, 39.68], ["M9", 580.524, 43.28],
  ["M9", 586.080, 28.88], ["M9", 586.080, 32.48], ["M9", 586.080, 36.08], ["M9", 586.080, 39.68], ["M9", 586.080, 43.28],
  ["M9", 591.636, 28.88], ["M9", 591.636, 32.48], ["M9", 591.636, 36.08], ["M9", 591.636, 39.68], ["M9", 591.636, 43.28],
  ["M9", 630.524, 28.88], ["M9", 630.524, 32.48], ["M9", 630.524, 36.08], ["M9", 630.524, 39.68], ["M9", 630.524, 43.28],
  ["M9", 636.080, 28.88], ["M9", 636.080, 32.48], ["M9", 636.080, 36.08], ["M9", 636.080, 39.68], ["M9", 636.080, 43.28],
  ["M9", 641.636, 28.88], ["M9", 641.636, 32.48], ["M9", 641.636, 36.08], ["M9", 641.636, 39.68], ["M9", 641.636, 43.28],
  ["M9", 680.524, 28.88], ["M9", 680.524, 32.48], ["M9", 680.524, 36.08], ["M9", 680.524, 39.68], ["M9", 680.524, 43.28],
  ["M9", 686.080, 28.88], ["M9", 686.080, 32.48], ["M9", 686.080, 36.08], ["M9", 686.080, 39.68], ["M9", 686.080, 43.28],
  ["M9", 691.636, 28.88], ["M9", 691.636, 32.48], ["M9", 691.636, 36.08], ["M9", 691.636, 39.68], ["M9", 691.636, 43.28],
  ["M9", 730.524, 28.88], ["M9", 730.524, 32.48], ["M9", 730.524, 36.08], ["M9", 730.524, 39.68], ["M9", 730.524, 43.28],
  ["M9", 736.080, 28.88], ["M9", 736.080, 32.48], ["M9", 736.080, 36.08], ["M9", 736.080, 39.68], ["M9", 736.080, 43.28],
  ["M9", 741.636, 28.88], ["M9", 741.636, 32.48], ["M9", 741.636, 36.08], ["M9", 741.636, 39.68], ["M9", 741.636, 43.28],
  ["M9", 780.524, 28.88], ["M9", 780.524, 32.48], ["M9", 780.524, 36.08], ["M9", 780.524, 39.68], ["M9", 780.524, 43.28],
  ["M9", 786.080, 28.88], ["M9", 786.080, 32.48], ["M9", 786.080, 36.08], ["M9", 786.080, 39.68], ["M9", 786.080, 43.28],
  ["M9", 791.636, 28.88], ["M9", 791.636, 32.48], ["M9", 791.636, 36.08], ["M9", 791.636, 39.68], ["M9", 791.636, 43.28],
  ["M9", 830.524, 28.88], ["M9", 830.524, 32.48], ["M9", 830.524, 36.08], ["M9", 830.524, 39.68], ["M9", 830.524, 43.28],
  ["M9", 836.080, 28.88], ["M9", 836.080, 32.48], ["M9", 836.080, 36.08], ["M9", 836.080, 39.68], ["M9", 836.080, 43.28],
  ["M9", 841.636, 28.88], ["M9", 841.636, 32.48], ["M9", 841.636, 36.08], ["M9", 841.636, 39.68], ["M9", 841.636, 43.28],
  ["M9", 880.524, 28.88], ["M9", 880.524, 32.48], ["M9", 880.524, 36.08], ["M9", 880.524, 39.68], ["M9", 880.524, 43.28],
  ["M9", 886.080, 28.88], ["M9", 886.080, 32.48], ["M9", 886.080, 36.08], ["M9", 886.080, 39.68], ["M9", 886.080, 43.28],
  ["M9", 891.636, 28.88], ["M9", 891.636, 32.48], ["M9", 891.636, 36.08], ["M9", 891.636, 39.68], ["M9", 891.636, 43.28],
  ["M9", 30.524, 78.88], ["M9", 30.524, 82.48], ["M9", 30.524, 86.08], ["M9", 30.524, 89.68], ["M9", 30.524, 93.28],
  ["M9", 36.080, 78.88], ["M9", 36.080, 82.48], ["M9", 36.080, 86.08], ["M9", 36.080, 89.68], ["M9", 36.080, 93.28],
  ["M9", 41.636, 78.88], ["M9", 41.636, 82.48], ["M9", 41.636, 86.08], ["M9", 41.636, 89.68], ["M9", 41.636, 93.28],
  ["M9", 80.524, 78.88], ["M9", 80.524, 82.48], ["M9", 80.524, 86.08], ["M9", 80.524, 89.68], ["M9", 80.524, 93.28],
  ["M9", 86.080, 78.88], ["M9", 86.080, 82.48], ["M9", 86.080, 86.08], ["M9", 86.080, 89.68], ["M9", 86.080, 93.28],
  ["M9", 91.636, 78.88], ["M9", 91.636, 82.48], ["M9", 91.636, 86.08], ["M9", 91.636, 89.68], ["M9", 91.636, 93.28],
  ["M9", 130.524, 78.88], ["M9", 130.524, 82.48], ["M9", 130.524, 86.08], ["M9", 130.524, 89.68], ["M9", 130.524, 93.28],
  ["M9", 136.080, 78.88], ["M9", 136.080, 82.48], ["M9", 136.080, 86.08], ["M9", 136.080, 89.68], ["M9", 136.080, 93.28],
  ["M9", 141.636, 78.88], ["M9", 141.636, 82.48], ["M9", 141.636, 86.08], ["M9", 141.636, 89.68], ["M9", 141.636, 93.28],
  ["M9", 180.524, 78.88], ["M9", 180.524, 82.48], ["M9", 180.524, 86.08], ["M9", 180.524, 89.68], ["M9", 180.524, 93.28],
  ["M9", 186.080, 78.88], ["M9", 186.080, 82.48], ["M9", 186.080, 86.08], ["M9", 186.080, 89.68], ["M9", 186.080, 93.28],
  ["M9", 191.636, 78.88], ["M9", 191.636, 82.48], ["M9", 191.636, 86.08], ["M9", 191.636, 89.68], ["M9", 191.636, 93.28],
  ["M9", 230.524, 78.88], ["M9", 230.524, 82.48], ["M9", 230.524, 86.08], ["M9", 230.524, 89.68], ["M9", 230.524, 93.28],
  ["M9", 236.080, 78.88], ["M9", 236.080, 82.48], ["M9", 236.080, 86.08], ["M9", 236.080, 89.68], ["M9", 236.080, 93.28],
  ["M9", 241.636, 78.88], ["M9", 241.636, 82.48], ["M9", 241.636, 86.08], ["M9", 241.636, 89.68], ["M9", 241.636, 93.28],
  ["M9", 280.524, 78.88], ["M9", 280.524, 82.48], ["M9", 280.524, 86.08], ["M9", 280.524, 89.68], ["M9", 280.524, 93.28],
  ["M9", 286.080, 78.88], ["M9", 286.080, 82.48], ["M9", 286.080, 86.08], ["M9", 286.080, 89.68], ["M9", 286.080, 93.28],
  ["M9", 291.636, 78.88], ["M9", 291.636, 82.48], ["M9", 291.636, 86.08], ["M9", 291.636, 89.68], ["M9", 291.636, 93.28],
  ["M9", 330.524, 78.88], ["M9", 330.524, 82.48], ["M9", 330.524, 86.08], ["M9", 330.524, 89.68], ["M9", 330.524, 93.28],
  ["M9", 336.080, 78.88], ["M9", 336.080, 82.48], ["M9", 336.080, 86.08], ["M9", 336.080, 89.68], ["M9", 336.080, 93.28],
  ["M9", 341.636, 78.88], ["M9", 341.636, 82.48], ["M9", 341.636, 86.08], ["M9", 341.636, 89.68], ["M9", 341.636, 93.28],
  ["M9", 380.524, 78.88], ["M9", 380.524, 82.48], ["M9", 380.524, 86.08], ["M9", 380.524, 89.68], ["M9", 380.524, 93.28],
  ["M9", 386.080, 78.88], ["M9", 386.080, 82.48], ["M9", 386.080, 86.08], ["M9", 386.080, 89.68], ["M9", 386.080, 93.28],
  ["M9", 391.636, 78.88], ["M9", 391.636, 82.48], ["M9", 391.636, 86.08], ["M9", 391.636, 89.68], ["M9", 391.636, 93.28],
  ["M9", 430.524, 78.88], ["M9", 430.524, 82.48], ["M9", 430.524, 86.08], ["M9", 430.524, 89.68], ["M9", 430.524, 93.28],
  ["M9", 436.080, 78.88], ["M9", 436.080, 82.48], ["M9", 436.080, 86.08], ["M9", 436.080, 89.68], ["M9", 436.080, 93.28],
  ["M9", 441.636, 78.88], ["M9", 441.636, 82.48], ["M9", 441.636, 86.08], ["M9", 441.636, 89.68], ["M9", 441.636, 93.28],
  ["M9", 480.524, 78.88], ["M9", 480.524, 82.48], ["M9", 480.524, 86.08], ["M9", 480.524, 89.68], ["M9", 480.524, 93.28],
  ["M9", 486.080, 78.88], ["M9", 486.080, 82.48], ["M9", 486.080, 86.08], ["M9", 486.080, 89.68], ["M9", 486.080, 93.28],
  ["M9", 491.636, 78.88], ["M9", 491.636, 82.48], ["M9", 491.636, 86.08], ["M9", 491.636, 89.68], ["M9", 491.636, 93.28],
  ["M9", 530.524, 78.88], ["M9", 530.524, 82.48], ["M9", 530.524, 86.08], ["M9", 530.524, 89.68], ["M9", 530.524, 93.28],
  ["M9", 536.080, 78.88], ["M9", 536.080, 82.48], ["M9", 536.080, 86.08], ["M9", 536.080, 89.68], ["M9", 536.080, 93.28],
  ["M9", 541.636, 78.88], ["M9", 541.636, 82.48], ["M9", 541.636, 86.08], ["M9", 541.636, 89.68], ["M9", 541.636, 93.28],
  ["M9", 580.524, 78.88], ["M9", 580.524, 82.48], ["M9", 580.524, 86.08], ["M9", 580.524, 89.68], ["M9", 580.524, 93.28],
  ["M9", 586.080, 78.88], ["M9", 586.080, 82.48], ["M9", 586.080, 86.08], ["M9", 586.080, 89.68], ["M9", 586.080, 93.28],
  ["M9", 591.636, 78.88], ["M9", 591.636, 82.48], ["M9", 591.636, 86.08], ["M9", 591.636, 89.68], ["M9", 591.636, 93.28],
  ["M9", 630.524, 78.88], ["M9", 630.524, 82.48], ["M9", 630.524, 86.08], ["M9", 630.524, 89.68], ["M9", 630.524, 93.28],
  ["M9", 636.080, 78.88], ["M9", 636.080, 82.48], ["M9", 636.080, 86.08], ["M9", 636.080, 89.68], ["M9", 636.080, 93.28],
  ["M9", 641.636, 78.88], ["M9", 641.636, 82.48], ["M9", 641.636, 86.08], ["M9", 641.636, 89.68], ["M9", 641.636, 93.28],
  ["M9", 680.524, 78.88], ["M9", 680.524, 82.48], ["M9", 680.524, 86.08], ["M9", 680.524, 89.68], ["M9", 680.524, 93.28],
  ["M9", 686.080, 78.88], ["M9", 686.080, 82.48], ["M9", 686.080, 86.08], ["M9", 686.080, 89.68], ["M9", 686.080, 93.28],
  ["M9", 691.636, 78.88], ["M9", 691.636, 82.48], ["M9", 691.636, 86.08], ["M9", 691.636, 89.68], ["M9", 691.636, 93.28],
  ["M9", 730.524, 78.88], ["M9", 730.524, 82.48], ["M9", 730.524, 86.08], ["M9", 730.524, 89.68], ["M9", 730.524, 93.28],
  ["M9", 736.080, 78.88], ["M9", 736.080, 82.48], ["M9", 736.080, 86.08], ["M9", 736.080, 89.68], ["M9", 736.080, 93.28],
  ["M9", 741.636, 78.88], ["M9", 741.636, 82.48], ["M9", 741.636, 86.08], ["M9", 741.636, 89.68], ["M9", 741.636, 93.28],
  ["M9", 780.524, 78.88], ["M9", 780.524, 82.48], ["M9", 780.524, 86.08], ["M9", 780.524, 89.68], ["M9", 780.524, 93.28],
  ["M9", 786.080, 78.88], ["M9", 786.080, 82.48], ["M9", 786.080, 86.08], ["M9", 786.080, 89.68], ["M9", 786.080, 93.28],
  ["M9", 791.636, 78.88], ["M9", 791.636, 82.48], ["M9", 791.636, 86.08], ["M9", 791.636, 89.68], ["M9", 791.636, 93.28],
  ["M9", 830.524, 78.88], ["M9", 830.524, 82.48], ["M9", 830.524, 86.08], ["M9", 830.524, 89.68], ["M9", 830.524, 93.28],
  ["M9", 836.080, 78.88], ["M9", 836.080, 82.48], ["M9", 836.080, 86.08], ["M9", 836.080, 89.68], ["M9", 836.080, 93.28],
  ["M9", 841.636, 78.88], ["M9", 841.636, 82.48], ["M9", 841.636, 86.08], ["M9", 841.636, 89.68], ["M9", 841.636, 93.28],
  ["M9", 880.524, 78.88], ["M9", 880.524, 82.48], ["M9", 880.524, 86.08], ["M9", 880.524, 89.68], ["M9", 880.524, 93.28],
  ["M9", 886.080, 78.88], ["M9", 886.080, 82.48], ["M9", 886.080, 86.08], ["M9", 886.080, 89.68], ["M9", 886.080, 93.28],
  ["M9", 891.636, 78.88], ["M9", 891.636, 82.48], ["M9", 891.636, 86.08], ["M9", 891.636, 89.68], ["M9", 891.636, 93.28],
  ["M9", 30.524, 128.88], ["M9", 30.524, 132.48], ["M9", 30.524, 136.08], ["M9", 30.524, 139.68], ["M9", 30.524, 143.28],
  ["M9", 36.080, 128.88], ["M9", 36.080, 132.48], ["M9", 36.080, 136.08], ["M9", 36.080, 139.68], ["M9", 36.080, 143.28],
  ["M9", 41.636, 128.88], ["M9", 41.636, 132.48], ["M9", 41.636, 136.08], ["M9", 41.636, 139.68], ["M9", 41.636, 143.28],
  ["M9", 80.524, 128.88], ["M9", 80.524, 132.48], ["M9", 80.524, 136.08], ["M9", 80.524, 139.68], ["M9", 80.524, 143.28],
  ["M9", 86.080, 128.88], ["M9", 86.080, 132.48], ["M9", 86.080, 136.08], ["M9", 86.080, 139.68], ["M9", 86.080, 143.28],
  ["M9", 91.636, 128.88], ["M9", 91.636, 132.48], ["M9", 91.636, 136.08], ["M9", 91.636, 139.68], ["M9", 91.636, 143.28],
  ["M9", 130.524, 128.88], ["M9", 130.524, 132.48], ["M9", 130.524, 136.08], ["M9", 130.524, 139.68], ["M9", 130.524, 143.28],
  ["M9", 136.080, 128.88], ["M9", 136.080, 132.48], ["M9", 136.080, 136.08], ["M9", 136.080, 139.68], ["M9", 136.080, 143.28],
  ["M9", 141.636, 128.88], ["M9", 141.636, 132.48], ["M9", 141.636, 136.08], ["M9", 141.636, 139.68], ["M9", 141.636, 143.28],
  ["M9", 180.524, 128.88], ["M9", 180.524, 132.48], ["M9", 180.524, 136.08], ["M9", 180.524, 139.68], ["M9", 180.524, 143.28],
  ["M9", 186.080, 128.88], ["M9", 186.080, 132.48], ["M9", 186.080, 136.08], ["M9", 186.080, 139.68], ["M9", 186.080, 143.28],
  ["M9", 191.636, 128.88], ["M9", 191.636, 132.48], ["M9", 191.636, 136.08], ["M9", 191.636, 139.68], ["M9", 191.636, 143.28],
  ["M9", 230.524, 128.88], ["M9", 230.524, 132.48], ["M9", 230.524, 136.08], ["M9", 230.524, 139.68], ["M9", 230.524, 143.28],
  ["M9", 236.080, 128.88], ["M9", 236.080, 132.48], ["M9", 236.080, 136.08], ["M9", 236.080, 139.68], ["M9", 236.080, 143.28],
  ["M9", 241.636, 128.88], ["M9", 241.636, 132.48], ["M9", 241.636, 136.08], ["M9", 241.636, 139.68], ["M9", 241.636, 143.28],
  ["M9", 280.524, 128.88], ["M9", 280.524, 132.48], ["M9", 280.524, 136.08], ["M9", 280.524, 139.68], ["M9", 280.524, 143.28],
  ["M9", 286.080, 128.88], ["M9", 286.080, 132.48], ["M9", 286.080, 136.08], ["M9", 286.080, 139.68], ["M9", 286.080, 143.28],
  ["M9", 291.636, 128.88], ["M9", 291.636, 132.48], ["M9", 291.636, 136.08], ["M9", 291.636, 139.68], ["M9", 291.636, 143.28],
  ["M9", 330.524, 128.88], ["M9", 330.524, 132.48], ["M9", 330.524, 136.08], ["M9", 330.524, 139.68], ["M9", 330.524, 143.28],
  ["M9", 336.080, 128.88], ["M9", 336.080, 132.48], ["M9", 336.080, 136.08], ["M9", 336.080, 139.68], ["M9", 336.080, 143.28],
  ["M9", 341.636, 128.88], ["M9", 341.636, 132.48], ["M9", 341.636, 136.08], ["M9", 341.636, 139.68], ["M9", 341.636, 143.28],
  ["M9", 380.524, 128.88], ["M9", 380.524, 132.48], ["M9", 380.524, 136.08], ["M9", 380.524, 139.68], ["M9", 380.524, 143.28],
  ["M9", 386.080, 128.88], ["M9", 386.080, 132.48], ["M9", 386.080, 136.08], ["M9", 386.080, 139.68], ["M9", 386.080, 143.28],
  ["M9", 391.636, 128.88], ["M9", 391.636, 132.48], ["M9", 391.636, 136.08], ["M9", 391.636, 139.68], ["M9", 391.636, 143.28],
  ["M9", 430.524, 128.88], ["M9", 430.524, 132.48], ["M9", 430.524, 136.08], ["M9", 430.524, 139.68], ["M9", 430.524, 143.28],
  ["M9", 436.080, 128.88], ["M9", 436.080, 132.48], ["M9", 436.080, 136.08], ["M9", 436.080, 139.68], ["M9", 436.080, 143.28],
  ["M9", 441.636, 128.88], ["M9", 441.636, 132.48], ["M9", 441.636, 136.08], ["M9", 441.636, 139.68], ["M9", 441.636, 143.28],
  ["M9", 480.524, 128.88], ["M9", 480.524, 132.48], ["M9", 480.524, 136.08], ["M9", 480.524, 139.68], ["M9", 480.524, 143.28],
  ["M9", 486.080, 128.88], ["M9", 486.080, 132.48], ["M9", 486.080, 136.08], ["M9", 486.080, 139.68], ["M9", 486.080, 143.28],
  ["M9", 491.636, 128.88], ["M9", 491.636, 132.48], ["M9", 491.636, 136.08], ["M9", 491.636, 139.68], ["M9", 491.636, 143.28],
  ["M9", 530.524, 128.88], ["M9", 530.524, 132.48], ["M9", 530.524, 136.08], ["M9", 530.524, 139.68], ["M9", 530.524, 143.28],
  ["M9", 536.080, 128.88], ["M9", 536.080, 132.48], ["M9", 536.080, 136.08], ["M9", 536.080, 139.68], ["M9", 536.080, 143.28],
  ["M9", 541.636, 128.88], ["M9", 541.636, 132.48], ["M9", 541.636, 136.08], ["M9", 541.636, 139.68], ["M9", 541.636, 143.28],
  ["M9", 580.524, 128.88], ["M9", 580.524, 132.48], ["M9", 580.524, 136.08], ["M9", 580.524, 139.68], ["M9", 580.524, 143.28],
  ["M9", 586.080, 128.88], ["M9", 586.080, 132.48], ["M9", 586.080, 136.08], ["M9", 586.080, 139.68], ["M9", 586.080, 143.28],
  ["M9", 591.636, 128.88], ["M9", 591.636, 132.48], ["M9", 591.636, 136.08], ["M9", 591.636, 139.68], ["M9", 591.636, 143.28],
  ["M9", 630.524, 128.88], ["M9", 630.524, 132.48], ["M9", 630.524, 136.08], ["M9", 630.524, 139.68], ["M9", 630.524, 143.28],
  ["M9", 636.080, 128.88], ["M9", 636.080, 132.48], ["M9", 636.080, 136.08], ["M9", 636.080, 139.68], ["M9", 636.080, 143.28],
  ["M9", 641.636, 128.88], ["M9", 641.636, 132.48], ["M9", 641.636, 136.08], ["M9", 641.636, 139.68], ["M9", 641.636, 143.28],
  ["M9", 680.524, 128.88], ["M9", 680.524, 132.48], ["M9", 680.524, 136.08], ["M9", 680.524, 139.68], ["M9", 680.524, 143.28],
  ["M9", 686.080, 128.88], ["M9", 686.080, 132.48], ["M9", 686.080, 136.08], ["M9", 686.080, 139.68], ["M9", 686.080, 143.28],
  ["M9", 691.636, 128.88], ["M9", 691.636, 132.48], ["M9", 691.636, 136.08], ["M9", 691.636, 139.68], ["M9", 691.636, 143.28],
  ["M9", 730.524, 128.88], ["M9", 730.524, 132.48], ["M9", 730.524, 136.08], ["M9", 730.524, 139.68], ["M9", 730.524, 143.28],
  ["M9", 736.080, 128.88], ["M9", 736.080, 132.48], ["M9", 736.080, 136.08], ["M9", 736.080, 139.68], ["M9", 736.080, 143.28],
  ["M9", 741.636, 128.88], ["M9", 741.636, 132.48], ["M9", 741.636, 136.08], ["M9", 741.636, 139.68], ["M9", 741.636, 143.28],
  ["M9", 780.524, 128.88], ["M9", 780.524, 132.48], ["M9", 780.524, 136.08], ["M9", 780.524, 139.68], ["M9", 780.524, 143.28],
  ["M9", 786.080, 128.88], ["M9", 786.080, 132.48], ["M9", 786.080, 136.08], ["M9", 786.080, 139.68], ["M9", 786.080, 143.28],
  ["M9", 791.636, 128.88], ["M9", 791.636, 132.48], ["M9", 791.636, 136.08], ["M9", 791.636, 139.68], ["M9", 791.636, 143.28],
  ["M9", 830.524, 128.88], ["M9", 830.524, 132.48], ["M9", 830.524, 136.08], ["M9", 830.524, 139.68], ["M9", 830.524, 143.28],
  ["M9", 836.080, 128.88], ["M9", 836.080, 132.48], ["M9", 836.080, 136.08], ["M9", 836.080, 139.68], ["M9", 836.080, 143.28],
  ["M9", 841.636, 128.88], ["M9", 841.636, 132.48], ["M9", 841.636, 136.08], ["M9", 841.636, 139.68], ["M9", 841.636, 143.28],
  ["M9", 880.524, 128.88], ["M9", 880.524, 132.48], ["M9", 880.524, 136.08], ["M9", 880.524, 139.68], ["M9", 880.524, 143.28],
  ["M9", 886.080, 128.88], ["M9", 886.080, 132.48], ["M9", 886.080, 136.08], ["M9", 886.080, 139.68], ["M9", 886.080, 143.28],
  ["M9", 891.636, 128.88], ["M9", 891.636, 132.48], ["M9", 891.636, 136.08], ["M9", 891.636, 139.68], ["M9", 891.636, 143.28],
]
VSS = [
  ["M9", 5.524, 3.88], ["M9", 5.524, 7.48], ["M9", 5.524, 11.08], ["M9", 5.524, 14.68], ["M9", 5.524, 18.28],
  ["M9", 11.080, 3.88], ["M9", 11.080, 7.48], ["M9", 11.080, 11.08], ["M9", 11.080, 14.68], ["M9", 11.080, 18.28],
  ["M9", 16.636, 3.88], ["M9", 16.636, 7.48], ["M9", 16.636, 11.08], ["M9", 16.636, 14.68], ["M9", 16.636, 18.28],
  ["M9", 55.524, 3.88], ["M9", 55.524, 7.48], ["M9", 55.524, 11.08], ["M9", 55.524, 14.68], ["M9", 55.524, 18.28],
  ["M9", 61.080, 3.88], ["M9", 61.080, 7.48], ["M9", 61.080, 11.08], ["M9", 61.080, 14.68], ["M9", 61.080, 18.28],
  ["M9", 66.636, 3.88], ["M9", 66.636, 7.48], ["M9", 66.636, 11.08], ["M9", 66.636, 14.68], ["M9", 66.636, 18.28],
  ["M9", 105.524, 3.88], ["M9", 105.524, 7.48], ["M9", 105.524, 11.08], ["M9", 105.524, 14.68], ["M9", 105.524, 18.28],
  ["M9", 111.080, 3.88], ["M9", 111.080, 7.48], ["M9", 111.080, 11.08], ["M9", 111.080, 14.68], ["M9", 111.080, 18.28],
  ["M9", 116.636, 3.88], ["M9", 116.636, 7.48], ["M9", 116.636, 11.08], ["M9", 116.636, 14.68], ["M9", 116.636, 18.28],
  ["M9", 155.524, 3.88], ["M9", 155.524, 7.48], ["M9", 155.524, 11.08], ["M9", 155.524, 14.68], ["M9", 155.524, 18.28],
  ["M9", 161.080, 3.88], ["M9", 161.080, 7.48], ["M9", 161.080, 11.08], ["M9", 161.080, 14.68], ["M9", 161.080, 18.28],
  ["M9", 166.636, 3.88], ["M9", 166.636, 7.48], ["M9", 166.636, 11.08], ["M9", 166.636, 14.68], ["M9", 166.636, 18.28],
  ["M9", 205.524, 3.88], ["M9", 205.524, 7.48], ["M9", 205.524, 11.08], ["M9", 205.524, 14.68], ["M9", 205.524, 18.28],
  ["M9", 211.080, 3.88], ["M9", 211.080, 7.48], ["M9", 211.080, 11.08], ["M9", 211.080, 14.68], ["M9", 211.080, 18.28],
  ["M9", 216.636, 3.88], ["M9", 216.636, 7.48], ["M9", 216.636, 11.08], ["M9", 216.636, 14.68], ["M9", 216.636, 18.28],
  ["M9", 255.524, 3.88], ["M9", 255.524, 7.48], ["M9", 255.524, 11.08], ["M9", 255.524, 14.68], ["M9", 255.524, 18.28],
  ["M9", 261.080, 3.88], ["M9", 261.080, 7.48], ["M9", 261.080, 11.08], ["M9", 261.080, 14.68], ["M9", 261.080, 18.28],
  ["M9", 266.636, 3.88], ["M9", 266.636, 7.48], ["M9", 266.636, 11.08], ["M9", 266.636, 14.68], ["M9", 266.636, 18.28],
  ["M9", 305.524, 3.88], ["M9", 305.524, 7.48], ["M9", 305.524, 11.08], ["M9", 305.524, 14.68], ["M9", 305.524, 18.28],
  ["M9", 311.080, 3.88], ["M9", 311.080, 7.48], ["M9", 311.080, 11.08], ["M9", 311.080, 14.68], ["M9", 311.080, 18.28],
  ["M9", 316.636, 3.88], ["M9", 316.636, 7.48], ["M9", 316.636, 11.08], ["M9", 316.636, 14.68], ["M9", 316.636, 18.28],
  ["M9", 355.524, 3.88], ["M9", 355.524, 7.48], ["M9", 355.524, 11.08], ["M9", 355.524, 14.68], ["M9", 355.524, 18.28],
  ["M9", 361.080, 3.88], ["M9", 361.080, 7.48], ["M9", 361.080, 11.08], ["M9", 361.080, 14.68], ["M9", 361.080, 18.28],
  ["M9", 366.636, 3.88], ["M9", 366.636, 7.48], ["M9", 366.636, 11.08], ["M9", 366.636, 14.68], ["M9", 366.636, 18.28],
  ["M9", 405.524, 3.88], ["M9", 405.524, 7.48], ["M9", 405.524, 11.08], ["M9", 405.524, 14.68], ["M9", 405.524, 18.28],
  ["M9", 411.080, 3.88], ["M9", 411.080, 7.48], ["M9", 411.080, 11.08], ["M9", 411.080, 14.68], ["M9", 411.080, 18.28],
  ["M9", 416.636, 3.88], ["M9", 416.636, 7.48], ["M9", 416.636, 11.08], ["M9", 416.636, 14.68], ["M9", 416.636, 18.28],
  ["M9", 455.524, 3.88], ["M9", 455.524, 7.48], ["M9", 455.524, 11.08], ["M9", 455.524, 14.68], ["M9", 455.524, 18.28],
  ["M9", 461.080, 3.88], ["M9", 461.080, 7.48], ["M9", 461.080, 11.08], ["M9", 461.080, 14.68], ["M9", 461.080, 18.28],
  ["M9", 466.636, 3.88], ["M9", 466.636, 7.48], ["M9", 466.636, 11.08], ["M9", 466.636, 14.68], ["M9", 466.636, 18.28],
  ["M9", 505.524, 3.88], ["M9", 505.524, 7.48], ["M9", 505.524, 11.08], ["M9", 505.524, 14.68], ["M9", 505.524, 18.28],
  ["M9", 511.080, 3.88], ["M9", 511.080, 7.48], ["M9", 511.080, 11.08], ["M9", 511.080, 14.68], ["M9", 511.080, 18.28],
  ["M9", 516.636, 3.88], ["M9", 516.636, 7.48], ["M9", 516.636, 11.08], ["M9", 516.636, 14.68], ["M9", 516.636, 18.28],
  ["M9", 555.524, 3.88], ["M9", 555.524, 7.48], ["M9", 555.524, 11.08], ["M9", 555.524, 14.68], ["M9", 555.524, 18.28],
  ["M9", 561.080, 3.88], ["M9", 561.080, 7.48], ["M9", 561.080, 11.08], ["M9", 561.080, 14.68], ["M9", 561.080, 18.28],
  ["M9", 566.636, 3.88], ["M9", 566.636, 7.48], ["M9", 566.636, 11.08], ["M9", 566.636, 14.68], ["M9", 566.636, 18.28],
  ["M9", 605.524, 3.88], ["M9", 605.524, 7.48], ["M9", 605.524, 11.08], ["M9", 605.524, 14.68], ["M9", 605.524, 18.28],
  ["M9", 611.080, 3.88], ["M9", 611.080, 7.48], ["M9", 611.080, 11.08], ["M9", 611.080, 14.68], ["M9", 611.080, 18.28],
  ["M9", 616.636, 3.88], ["M9", 616.636, 7.48], ["M9", 616.636, 11.08], ["M9", 616.636, 14.68], ["M9", 616.636, 18.28],
  ["M9", 655.524, 3.88], ["M9", 655.524, 7.48], ["M9", 655.524, 11.08], ["M9", 655.524, 14.68], ["M9", 655.524, 18.28],
  ["M9", 661.080, 3.88], ["M9", 661.080, 7.48], ["M9", 661.080, 11.08], ["M9", 661.080, 14.68], ["M9", 661.080, 18.28],
  ["M9", 666.636, 3.88], ["M9", 666.636, 7.48], ["M9", 666.636, 11.08], ["M9", 666.636, 14.68], ["M9", 666.636, 18.28],
  ["M9", 705.524, 3.88], ["M9", 705.524, 7.48], ["M9", 705.524, 11.08], ["M9", 705.524, 14.68], ["M9", 705.524, 18.28],
  ["M9", 711.080, 3.88], ["M9", 711.080, 7.48], ["M9", 711.080, 11.08], ["M9", 711.080, 14.68], ["M9", 711.080, 18.28],
  ["M9", 716.636, 3.88], ["M9", 716.636, 7.48], ["M9", 716.636, 11.08], ["M9", 716.636, 14.68], ["M9", 716.636, 18.28],
  ["M9", 755.524, 3.88], ["M9", 755.524, 7.48], ["M9", 755.524, 11.08], ["M9", 755.524, 14.68], ["M9", 755.524, 18.28],
  ["M9", 761.080, 3.88], ["M9", 761.080, 7.48], ["M9", 761.080, 11.08], ["M9", 761.080, 14.68], ["M9", 761.080, 18.28],
  ["M9", 766.636, 3.88], ["M9", 766.636, 7.48], ["M9", 766.636, 11.08], ["M9", 766.636, 14.68], ["M9", 766.636, 18.28],
  ["M9", 805.524, 3.88], ["M9", 805.524, 7.48], ["M9", 805.524, 11.08], ["M9", 805.524, 14.68], ["M9", 805.524, 18.28],
  ["M9", 811.080, 3.88], ["M9", 811.080, 7.48], ["M9", 811.080, 11.08], ["M9", 811.080, 14.68], ["M9", 811.080, 18.28],
  ["M9", 816.636, 3.88], ["M9", 816.636, 7.48], ["M9", 816.636, 11.08], ["M9", 816.636, 14.68], ["M9", 816.636, 18.28],
  ["M9", 855.524, 3.88], ["M9", 855.524, 7.48], ["M9", 855.524, 11.08], ["M9", 855.524, 14.68], ["M9", 855.524, 18.28],
  ["M9", 861.080, 3.88], ["M9", 861.080, 7.48], ["M9", 861.080, 11.08], ["M9", 861.080, 14.68], ["M9", 861.080, 18.28],
  ["M9", 866.636, 3.88], ["M9", 866.636, 7.48], ["M9", 866.636, 11.08], ["M9", 866.636, 14.68], ["M9", 866.636, 18.28],
  ["M9", 5.524, 53.88], ["M9", 5.524, 57.48], ["M9", 5.524, 61.08], ["M9", 5.524, 64.68], ["M9", 5.524, 68.28],
  ["M9", 11.080, 53.88], ["M9", 11.080, 57.48], ["M9", 11.080, 61.08], ["M9", 11.080, 64.68], ["M9", 11.080, 68.28],
  ["M9", 16.636, 53.88], ["M9", 16.636, 57.48], ["M9", 16.636, 61.08], ["M9", 16.636, 64.68], ["M9", 16.636, 68.28],
  ["M9", 55.524, 53.88], ["M9", 55.524, 57.48], ["M9", 55.524, 61.08], ["M9", 55.524, 64.68], ["M9", 55.524, 68.28],
  ["M9", 61.080, 53.88], ["M9", 61.080, 57.48], ["M9", 61.080, 61.08], ["M9", 61.080, 64.68], ["M9", 61.080, 68.28],
  ["M9", 66.636, 53.88], ["M9", 66.636, 57.48], ["M9", 66.636, 61.08], ["M9", 66.636, 64.68], ["M9", 66.636, 68.28],
  ["M9", 105.524, 53.88], ["M9", 105.524, 57.48], ["M9", 105.524, 61.08], ["M9", 105.524, 64.68], ["M9", 105.524, 68.28],
  ["M9", 111.080, 53.88], ["M9", 111.080, 57.48], ["M9", 111.080, 61.08], ["M9", 111.080, 64.68], ["M9", 111.080, 68.28],
  ["M9", 116.636, 53.88], ["M9", 116.636, 57.48], ["M9", 116.636, 61.08], ["M9", 116.636, 64.68], ["M9", 116.636, 68.28],
  ["M9", 155.524, 53.88], ["M9", 155.524, 57.48], ["M9", 155.524, 61.08], ["M9", 155.524, 64.68], ["M9", 155.524, 68.28],
  ["M9", 161.080, 53.88], ["M9", 161.080, 57.48], ["M9", 161.080, 61.08], ["M9", 161.080, 64.68], ["M9", 161.080, 68.28],
  ["M9", 166.636, 53.88], ["M9", 166.636, 57.48], ["M9", 166.636, 61.08], ["M9", 166.636, 64.68], ["M9", 166.636, 68.28],
  ["M9", 205.524, 53.88], ["M9", 205.524, 57.48], ["M9", 205.524, 61.08], ["M9", 205.524, 64.68], ["M9", 205.524, 68.28],
  ["M9", 211.080, 53.88], ["M9", 211.080, 57.48], ["M9", 211.080, 61.08], ["M9", 211.080, 64.68], ["M9", 211.080, 68.28],
  ["M9", 216.636, 53.88], ["M9", 216.636, 57.48], ["M9", 216.636, 61.08], ["M9", 216.636, 64.68], ["M9", 216.636, 68.28],
  ["M9", 255.524, 53.88], ["M9", 255.524, 57.48], ["M9", 255.524, 61.08], ["M9", 255.524, 64.68], ["M9", 255.524, 68.28],
  ["M9", 261.080, 53.88], ["M9", 261.080, 57.48], ["M9", 261.080, 61.08], ["M9", 261.080, 64.68], ["M9", 261.080, 68.28],
  ["M9", 266.636, 53.88], ["M9", 266.636, 57.48], ["M9", 266.636, 61.08], ["M9", 266.636, 64.68], ["M9", 266.636, 68.28],
  ["M9", 305.524, 53.88], ["M9", 305.524, 57.48], ["M9", 305.524, 61.08], ["M9", 305.524, 64.68], ["M9", 305.524, 68.28],
  ["M9", 311.080, 53.88], ["M9", 311.080, 57.48], ["M9", 311.080, 61.08], ["M9", 311.080, 64.68], ["M9", 311.080, 68.28],
  ["M9", 316.636, 53.88], ["M9", 316.636, 57.48], ["M9", 316.636, 61.08], ["M9", 316.636, 64.68], ["M9", 316.636, 68.28],
  ["M9", 355.524, 53.88], ["M9", 355.524, 57.48], ["M9", 355.524, 61.08], ["M9", 355.524, 64.68], ["M9", 355.524, 68.28],
  ["M9", 361.080, 53.88], ["M9", 361.080, 57.48], ["M9", 361.080, 61.08], ["M9", 361.080, 64.68], ["M9", 361.080, 68.28],
  ["M9", 366.636, 53.88], ["M9", 366.636, 57.48], ["M9", 366.636, 61.08], ["M9", 366.636, 64.68], ["M9", 366.636, 68.28],
  ["M9", 405.524, 53.88], ["M9", 405.524, 57.48], ["M9", 405.524, 61.08], ["M9", 405.524, 64.68], ["M9", 405.524, 68.28],
  ["M9", 411.080, 53.88], ["M9", 411.080, 57.48], ["M9", 411.080, 61.08], ["M9", 411.080, 64.68], ["M9", 411.080, 68.28],
  ["M9", 416.636, 53.88], ["M9", 416.636, 57.48], ["M9", 416.636, 61.08], ["M9", 416.636, 64.68], ["M9", 416.636, 68.28],
  ["M9", 455.524, 53.88], ["M9", 455.524, 57.48], ["M9", 455.524, 61.08], ["M9", 455.524, 64.68], ["M9", 455.524, 68.28],
  ["M9", 461.080, 53.88], ["M9", 461.080, 57.48], ["M9", 461.080, 61.08], ["M9", 461.080, 64.68], ["M9", 461.080, 68.28],
  ["M9", 466.636, 53.88], ["M9", 466.636, 57.48], ["M9", 466.636, 61.08], ["M9", 466.636, 64.68], ["M9", 466.636, 68.28],
  ["M9", 505.524, 53.88], ["M9", 505.524, 57.48], ["M9", 505.524, 61.08], ["M9", 505.524, 64.68], ["M9", 505.524, 68.28],
  ["M9", 511.080, 53.88], ["M9", 511.080, 57.48], ["M9", 511.080, 61.08], ["M9", 511.080, 64.68], ["M9", 511.080, 68.28],
  ["M9", 516.636, 53.88], ["M9", 516.636, 57.48], ["M9", 516.636, 61.08], ["M9", 516.636, 64.68], ["M9", 516.636, 68.28],
  ["M9", 555.524, 53.88], ["M9", 555.524, 57.48], ["M9", 555.524, 61.08], ["M9", 555.524, 64.68], ["M9", 555.524, 68.28],
  ["M9", 561.080, 53.88], ["M9", 561.080, 57.48], ["M9", 561.080, 61.08], ["M9", 561.080, 64.68], ["M9", 561.080, 68.28],
  ["M9", 566.636, 53.88], ["M9", 566.636, 57.48], ["M9", 566.636, 61.08], ["M9", 566.636, 64.68], ["M9", 566.636, 68.28],
  ["M9", 605.524, 53.88], ["M9", 605.524, 57.48], ["M9", 605.524, 61.08], ["M9", 605.524, 64.68], ["M9", 605.524, 68.28],
  ["M9", 611.080, 53.88], ["M9", 611.080, 57.48], ["M9", 611.080, 61.08], ["M9", 611.080, 64.68], ["M9", 611.080, 68.28],
  ["M9", 616.636, 53.88], ["M9", 616.636, 57.48], ["M9", 616.636, 61.08], ["M9", 616.636, 64.68], ["M9", 616.636, 68.28],
  ["M9", 655.524, 53.88], ["M9", 655.524, 57.48], ["M9", 655.524, 61.08], ["M9", 655.524, 64.68], ["M9", 655.524, 68.28],
  ["M9", 661.080, 53.88], ["M9", 661.080, 57.48], ["M9", 661.080, 61.08], ["M9", 661.080, 64.68], ["M9", 661.080, 68.28],
  ["M9", 666.636, 53.88], ["M9", 666.636, 57.48], ["M9", 666.636, 61.08], ["M9", 666.636, 64.68], ["M9", 666.636, 68.28],
  ["M9", 705.524, 53.88], ["M9", 705.524, 57.48], ["M9", 705.524, 61.08], ["M9", 705.524, 64.68], ["M9", 705.524, 68.28],
  ["M9", 711.080, 53.88], ["M9", 711.080, 57.48], ["M9", 711.080, 61.08], ["M9", 711.080, 64.68], ["M9", 711.080, 68.28],
  ["M9", 716.636, 53.88], ["M9", 716.636, 57.48], ["M9", 716.636, 61.08], ["M9", 716.636, 64.68], ["M9", 716.636, 68.28],
  ["M9", 755.524, 53.88], ["M9", 755.524, 57.48], ["M9", 755.524, 61.08], ["M9", 755.524, 64.68], ["M9", 755.524, 68.28],
  ["M9", 761.080, 53.88], ["M9", 761.080, 57.48], ["M9", 761.080, 61.08], ["M9", 761.080, 64.68], ["M9", 761.080, 68.28],
  ["M9", 766.636, 53.88], ["M9", 766.636, 57.48], ["M9", 766.636, 61.08], ["M9", 766.636, 64.68], ["M9", 766.636, 68.28],
  ["M9", 805.524, 53.88], ["M9", 805.524, 57.48], ["M9", 805.524, 61.08], ["M9", 805.524, 64.68], ["M9", 805.524, 68.28],
  ["M9", 811.080, 53.88], ["M9", 811.080, 57.48], ["M9", 811.080, 61.08], ["M9", 811.080, 64.68], ["M9", 811.080, 68.28],
  ["M9", 816.636, 53.88], ["M9", 816.636, 57.48], ["M9", 816.636, 61.08], ["M9", 816.636, 64.68], ["M9", 816.636, 68.28],
  ["M9", 855.524, 53.88], ["M9", 855.524, 57.48], ["M9", 855.524, 61.08], ["M9", 855.524, 64.68], ["M9", 855.524, 68.28],
  ["M9", 861.080, 53.88], ["M9", 861.080, 57.48], ["M9", 861.080, 61.08], ["M9", 861.080, 64.68], ["M9", 861.080, 68.28],
  ["M9", 866.636, 53.88], ["M9", 866.636, 57.48], ["M9", 866.636, 61.08], ["M9", 866.636, 64.68], ["M9", 866.636, 68.28],
  ["M9", 5.524, 103.88], ["M9", 5.524, 107.48], ["M9", 5.524, 111.08], ["M9", 5.524, 114.68], ["M9", 5.524, 118.28],
  ["M9", 11.080, 103.88], ["M9", 11.080, 107.48], ["M9", 11.080, 111.08], ["M9", 11.080, 114.68], ["M9", 11.080, 118.28],
  ["M9", 16.636, 103.88], ["M9", 16.636, 107.48], ["M9", 16.636, 111.08], ["M9", 16.636, 114.68], ["M9", 16.636, 118.28],
  ["M9", 55.524, 103.88], ["M9", 55.524, 107.48], ["M9", 55.524, 111.08], ["M9", 55.524, 114.68], ["M9", 55.524, 118.28],
  ["M9", 61.080, 103.88], ["M9", 61.080, 107.48], ["M9", 61.080, 111.08], ["M9", 61.080, 114.68], ["M9", 61.080, 118.28],
  ["M9", 66.636, 103.88], ["M9", 66.636, 107.48], ["M9", 66.636, 111.08], ["M9", 66.636, 114.68], ["M9", 66.636, 118.28],
  ["M9", 105.524, 103.88], ["M9", 105.524, 107.48], ["M9", 105.524, 111.08], ["M9", 105.524, 114.68], ["M9", 105.524, 118.28],
  ["M9", 111.080, 103.88], ["M9", 111.080, 107.48], ["M9", 111.080, 111.08], ["M9", 111.080, 114.68], ["M9", 111.080, 118.28],
  ["M9", 116.636, 103.88], ["M9", 116.636, 107.48], ["M9", 116.636, 111.08], ["M9", 116.636, 114.68], ["M9", 116.636, 118.28],
  ["M9", 155.524, 103.88], ["M9", 155.524, 107.48], ["M9", 155.524, 111.08], ["M9", 155.524, 114.68], ["M9", 155.524, 118.28],
  ["M9", 161.080, 103.88], ["M9", 161.080, 107.48], ["M9", 161.080, 111.08], ["M9", 161.080, 114.68], ["M9", 161.080, 118.28],
  ["M9", 166.636, 103.88], ["M9", 166.636, 107.48], ["M9", 166.636, 111.08], ["M9", 166.636, 114.68], ["M9", 166.636, 118.28],
  ["M9", 205.524, 103.88], ["M9", 205.524, 107.48], ["M9", 205.524, 111.08], ["M9", 205.524, 114.68], ["M9", 205.524, 118.28],
  ["M9", 211.080, 103.88], ["M9", 211.080, 107.48], ["M9", 211.080, 111.08], ["M9", 211.080, 114.68], ["M9", 211.080, 118.28],
  ["M9", 216.636, 103.88], ["M9", 216.636, 107.48], ["M9", 216.636, 111.08], ["M9", 216.636, 114.68], ["M9", 216.636, 118.28],
  ["M9", 255.524, 103.88], ["M9", 255.524, 107.48], ["M9", 255.524, 111.08], ["M9", 255.524, 114.68], ["M9", 255.524, 118.28],
  ["M9", 261.080, 103.88], ["M9", 261.080, 107.48], ["M9", 261.080, 111.08], ["M9", 261.080, 114.68], ["M9", 261.080, 118.28],
  ["M9", 266.636, 103.88], ["M9", 266.636, 107.48], ["M9", 266.636, 111.08], ["M9", 266.636, 114.68], ["M9", 266.636, 118.28],
  ["M9", 305.524, 103.88], ["M9", 305.524, 107.48], ["M9", 305.524, 111.08], ["M9", 305.524, 114.68], ["M9", 305.524, 118.28],
  ["M9", 311.080, 103.88], ["M9", 311.080, 107.48], ["M9", 311.080, 111.08], ["M9", 311.080, 114.68], ["M9", 311.080, 118.28],
  ["M9", 316.636, 103.88], ["M9", 316.636, 107.48], ["M9", 316.636, 111.08], ["M9", 316.636, 114.68], ["M9", 316.636, 118.28],
  ["M9", 355.524, 103.88], ["M9", 355.524, 107.48], ["M9", 355.524, 111.08], ["M9", 355.524, 114.68], ["M9", 355.524, 118.28],
  ["M9", 361.080, 103.88], ["M9", 361.080, 107.48], ["M9", 361.080, 111.08], ["M9", 361.080, 114.68], ["M9", 361.080, 118.28],
  ["M9", 366.636, 103.88], ["M9", 366.636, 107.48], ["M9", 366.636, 111.08], ["M9", 366.636, 114.68], ["M9", 366.636, 118.28],
  ["M9", 405.524, 103.88], ["M9", 405.524, 107.48], ["M9", 405.524, 111.08], ["M9", 405.524, 114.68], ["M9", 405.524, 118.28],
  ["M9", 411.080, 103.88], ["M9", 411.080, 107.48], ["M9", 411.080, 111.08], ["M9", 411.080, 114.68], ["M9", 411.080, 118.28],
  ["M9", 416.636, 103.88], ["M9", 416.636, 107.48], ["M9", 416.636, 111.08], ["M9", 416.636, 114.68], ["M9", 416.636, 118.28],
  ["M9", 455.524, 103.88], ["M9", 455.524, 107.48], ["M9", 455.524, 111.08], ["M9", 455.524, 114.68], ["M9", 455.524, 118.28],
  ["M9", 461.080, 103.88], ["M9", 461.080, 107.48], ["M9", 461.080, 111.08], ["M9", 461.080, 114.68], ["M9", 461.080, 118.28],
  ["M9", 466.636, 103.88], ["M9", 466.636, 107.48], ["M9", 466.636, 111.08], ["M9", 466.636, 114.68], ["M9", 466.636, 118.28],
  ["M9", 505.524, 103.88], ["M9", 505.524, 107.48], ["M9", 505.524, 111.08], ["M9", 505.524, 114.68], ["M9", 505.524, 118.28],
  ["M9", 511.080, 103.88], ["M9", 511.080, 107.48], ["M9", 511.080, 111.08], ["M9", 511.080, 114.68], ["M9", 511.080, 118.28],
  ["M9", 516.636, 103.88], ["M9", 516.636, 107.48], ["M9", 516.636, 111.08], ["M9", 516.636, 114.68], ["M9", 516.636, 118.28],
  ["M9", 555.524, 103.88], ["M9", 555.524, 107.48], ["M9", 555.524, 111.08], ["M9", 555.524, 114.68], ["M9", 555.524, 118.28],
  ["M9", 561.080, 103.88], ["M9", 561.080, 107.48], ["M9", 561.080, 111.08], ["M9", 561.080, 114.68], ["M9", 561.080, 118.28],
  ["M9", 566.636, 103.88], ["M9", 566.636, 107.48], ["M9", 566.636, 111.08], ["M9", 566.636, 114.68], ["M9", 566.636, 118.28],
  ["M9", 605.524, 103.88], ["M9", 605.524, 107.48], ["M9", 605.524, 111.08], ["M9", 605.524, 114.68], ["M9", 605.524, 118.28],
  ["M9", 611.080, 103.88], ["M9", 611.080, 107.48], ["M9", 611.080, 111.08], ["M9", 611.080, 114.68], ["M9", 611.080, 118.28],
  ["M9", 616.636, 103.88], ["M9", 616.636, 107.48], ["M9", 616.636, 111.08], ["M9", 616.636, 114.68], ["M9", 616.636, 118.28],
  ["M9", 655.524, 103.88], ["M9", 655.524, 107.48], ["M9", 655.524, 111.08], ["M9", 655.524, 114.68], ["M9", 655.524, 118.28],
  ["M9", 661.080, 103.88], ["M9", 661.080, 107.48], ["M9", 661.080, 111.08], ["M9", 661.080, 114.68], ["M9", 661.080, 118.28],
  ["M9", 666.636, 103.88], ["M9", 666.636, 107.48], ["M9", 666.636, 111.08], ["M9", 666.636, 114.68], ["M9", 666.636, 118.28],
  ["M9", 705.524, 103.88], ["M9", 705.524, 107.48], ["M9", 705.524, 111.08], ["M9", 705.524, 114.68], ["M9", 705.524, 118.28],
  ["M9", 711.080, 103.88], ["M9", 711.080, 107.48], ["M9", 711.080, 111.08], ["M9", 711.080, 114.68], ["M9", 711.080, 118.28],
  ["M9", 716.636, 103.88], ["M9", 716.636, 107.48], ["M9", 716.636, 111.08], ["M9", 716.636, 114.68], ["M9", 716.636, 118.28],
  ["M9", 755.524, 103.88], ["M9", 755.524, 107.48], ["M9", 755.524, 111.08], ["M9", 755.524, 114.68], ["M9", 755.524, 118.28],
  ["M9", 761.080, 103.88], ["M9", 761.080, 107.48], ["M9", 761.080, 111.08], ["M9", 761.080, 114.68], ["M9", 761.080, 118.28],
  ["M9", 766.636, 103.88], ["M9", 766.636, 107.48], ["M9", 766.636, 111.08], ["M9", 766.636, 114.68], ["M9", 766.636, 118.28],
  ["M9", 805.524, 103.88], ["M9", 805.524, 107.48], ["M9", 805.524, 111.08], ["M9", 805.524, 114.68], ["M9", 805.524, 118.28],
  ["M9", 811.080, 103.88], ["M9", 811.080, 107.48], ["M9", 811.080, 111.08], ["M9", 811.080, 114.68], ["M9", 811.080, 118.28],
  ["M9", 816.636, 103.88], ["M9", 816.636, 107.48], ["M9", 816.636, 111.08], ["M9", 816.636, 114.68], ["M9", 816.636, 118.28],
  ["M9", 855.524, 103.88], ["M9", 855.524, 107.48], ["M9", 855.524, 111.08], ["M9", 855.524, 114.68], ["M9", 855.524, 118.28],
  ["M9", 861.080, 103.88], ["M9", 861.080, 107.48], ["M9", 861.080, 111.08], ["M9", 861.080, 114.68], ["M9", 861.080, 118.28],
  ["M9", 866.636, 103.88], ["M9", 866.636, 107.48], ["M9", 866.636, 111.08], ["M9", 866.636, 114.68], ["M9", 866.636, 118.28],
  ["M9", 5.524, 153.88], ["M9", 5.524, 157.48], ["M9", 5.524, 161.08], ["M9", 5.524, 164.68], ["M9", 5.524, 168.28],
  ["M9", 11.080, 153.88], ["M9", 11.080, 157.48], ["M9", 11.080, 161.08], ["M9", 11.080, 164.68], ["M9", 11.080, 168.28],
  ["M9", 16.636, 153.88], ["M9", 16.636, 157.48], ["M9", 16.636, 161.08], ["M9", 16.636, 164.68], ["M9", 16.636, 168.28],
  ["M9", 55.524, 153.88], ["M9", 55.524, 157.48], ["M9", 55.524, 161.08], ["M9", 55.524, 164.68], ["M9", 55.524, 168.28],
  ["M9", 61.080, 153.88], ["M9", 61.080, 157.48], ["M9", 61.080, 161.08], ["M9", 61.080, 164.68], ["M9", 61.080, 168.28],
  ["M9", 66.636, 153.88], ["M9", 66.636, 157.48], ["M9", 66.636, 161.08], ["M9", 66.636, 164.68], ["M9", 66.636, 168.28],
  ["M9", 105.524, 153.88], ["M9", 105.524, 157.48], ["M9", 105.524, 161.08], ["M9", 105.524, 164.68], ["M9", 105.524, 168.28],
  ["M9", 111.080, 153.88], ["M9", 111.080, 157.48], ["M9", 111.080, 161.08], ["M9", 111.080, 164.68], ["M9", 111.080, 168.28],
  ["M9", 116.636, 153.88], ["M9", 116.636, 157.48], ["M9", 116.636, 161.08], ["M9", 116.636, 164.68], ["M9", 116.636, 168.28],
  ["M9", 155.524, 153.88], ["M9", 155.524, 157.48], ["M9", 155.524, 161.08], ["M9", 155.524, 164.68], ["M9", 155.524, 168.28],
  ["M9", 161.080, 153.88], ["M9", 161.080, 157.48], ["M9", 161.080, 161.08], ["M9", 161.080, 164.68], ["M9", 161.080, 168.28],
  ["M9", 166.636, 153.88], ["M9", 166.636, 157.48], ["M9", 166.636, 161.08], ["M9", 166.636, 164.68], ["M9", 166.636, 168.28],
  ["M9", 205.524, 153.88], ["M9", 205.524, 157.48], ["M9", 205.524, 161.08], ["M9", 205.524, 164.68], ["M9", 205.524, 168.28],
  ["M9", 211.080, 153.88], ["M9", 211.080, 157.48], ["M9", 211.080, 161.08], ["M9", 211.080, 164.68], ["M9", 211.080, 168.28],
  ["M9", 216.636, 153.88], ["M9", 216.636, 157.48], ["M9", 216.636, 161.08], ["M9", 216.636, 164.68], ["M9", 216.636, 168.28],
  ["M9", 255.524, 153.88], ["M9", 255.524, 157.48], ["M9", 255.524, 161.08], ["M9", 255.524, 164.68], ["M9", 255.524, 168.28],
  ["M9", 261.080, 153.88], ["M9", 261.080, 157.48], ["M9", 261.080, 161.08], ["M9", 261.080, 164.68], ["M9", 261.080, 168.28],
  ["M9", 266.636, 153.88], ["M9", 266.636, 157.48], ["M9", 266.636, 161.08], ["M9", 266.636, 164.68], ["M9", 266.636, 168.28],
  ["M9", 305.524, 153.88], ["M9", 305.524, 157.48], ["M9", 305.524, 161.08], ["M9", 305.524, 164.68], ["M9", 305.524, 168.28],
  ["M9", 311.080, 153.88], ["M9", 311.080, 157.48], ["M9", 311.080, 161.08], ["M9", 311.080, 164.68], ["M9", 311.080, 168.28],
  ["M9", 316.636, 153.88], ["M9", 316.636, 157.48], ["M9", 316.636, 161.08], ["M9", 316.636, 164.68], ["M9", 316.636, 168.28],
  ["M9", 355.524, 153.88], ["M9", 355.524, 157.48], ["M9", 355.524, 161.08], ["M9", 355.524, 164.68], ["M9", 355.524, 168.28],
  ["M9", 361.080, 153.88], ["M9", 361.080, 157.48], ["M9", 361.080, 161.08], ["M9", 361.080, 164.68], ["M9", 361.080, 168.28],
  ["M9", 366.636, 153.88], ["M9", 366.636, 157.48], ["M9", 366.636, 161.08], ["M9", 366.636, 164.68], ["M9", 366.636, 168.28],
  ["M9", 405.524, 153.88], ["M9", 405.524, 157.48], ["M9", 405.524, 161.08], ["M9", 405.524, 164.68], ["M9", 405.524, 168.28],
  ["M9", 411.080, 153.88], ["M9", 411.080, 157.48], ["M9", 411.080, 161.08], ["M9", 411.080, 164.68], ["M9", 411.080, 168.28],
  ["M9", 416.636, 153.88], ["M9", 416.636, 157.48], ["M9", 416.636, 161.08], ["M9", 416.636, 164.68], ["M9", 416.636, 168.28],
  ["M9", 455.524, 153.88], ["M9", 455.524, 157.48], ["M9", 455.524, 161.08], ["M9", 455.524, 164.68], ["M9", 455.524, 168.28],
  ["M9", 461.080, 153.88], ["M9", 461.080, 157.48], ["M9", 461.080, 161.08], ["M9", 461.080, 164.68], ["M9", 461.080, 168.28],
  ["M9", 466.636, 153.88], ["M9", 466.636, 157.48], ["M9", 466.636, 161.08], ["M9", 466.636, 164.68], ["M9", 466.636, 168.28],
  ["M9", 505.524, 153.88], ["M9", 505.524, 157.48], ["M9", 505.524, 161.08], ["M9", 505.524, 164.68], ["M9", 505.524, 168.28],
  ["M9", 511.080, 153.88], ["M9", 511.080, 157.48], ["M9", 511.080, 161.08], ["M9", 511.080, 164.68], ["M9", 511.080, 168.28],
  ["M9", 516.636, 153.88], ["M9", 516.636, 157.48], ["M9", 516.636, 161.08], ["M9", 516.636, 164.68], ["M9", 516.636, 168.28],
  ["M9", 555.524, 153.88], ["M9", 555.524, 157.48], ["M9", 555.524, 161.08], ["M9", 555.524, 164.68], ["M9", 555.524, 168.28],
  ["M9", 561.080, 153.88], ["M9", 561.080, 157.48], ["M9", 561.080, 161.08], ["M9", 561.080, 164.68], ["M9", 561.080, 168.28],
  ["M9", 566.636, 153.88], ["M9", 566.636, 157.48], ["M9", 566.636, 161.08], ["M9", 566.636, 164.68], ["M9", 566.636, 168.28],
  ["M9", 605.524, 153.88], ["M9", 605.524, 157.48], ["M9", 605.524, 161.08], ["M9", 605.524, 164.68], ["M9", 605.524, 168.28],
  ["M9", 611.080, 153.88], ["M9", 611.080, 157.48], ["M9", 611.080, 161.08], ["M9", 611.080, 164.68], ["M9", 611.080, 168.28],
  ["M9", 616.636, 153.88], ["M9", 616.636, 157.48], ["M9", 616.636, 161.08], ["M9", 616.636, 164.68], ["M9", 616.636, 168.28],
  ["M9", 655.524, 153.88], ["M9", 655.524, 157.48], ["M9", 655.524, 161.08], ["M9", 655.524, 164.68], ["M9", 655.524, 168.28],
  ["M9", 661.080, 153.88], ["M9", 661.080, 157.48], ["M9", 661.080, 161.08], ["M9", 661.080, 164.68], ["M9", 661.080, 168.28],
  ["M9", 666.636, 153.88], ["M9", 666.636, 157.48], ["M9", 666.636, 161.08], ["M9", 666.636, 164.68], ["M9", 666.636, 168.28],
  ["M9", 705.524, 153.88], ["M9", 705.524, 157.48], ["M9", 705.524, 161.08], ["M9", 705.524, 164.68], ["M9", 705.524, 168.28],
  ["M9", 711.080, 153.88], ["M9", 711.080, 157.48], ["M9", 711.080, 161.08], ["M9", 711.080, 164.68], ["M9", 711.080, 168.28],
  ["M9", 716.636, 153.88], ["M9", 716.636, 157.48], ["M9", 716.636, 161.08], ["M9", 716.636, 164.68], ["M9", 716.636, 168.28],
  ["M9", 755.524, 153.88], ["M9", 755.524, 157.48], ["M9", 755.524, 161.08], ["M9", 755.524, 164.68], ["M9", 755.524, 168.28],
  ["M9", 761.080, 153.88], ["M9", 761.080, 157.48], ["M9", 761.080, 161.08], ["M9", 761.080, 164.68], ["M9", 761.080, 168.28],
  ["M9", 766.636, 153.88], ["M9", 766.636, 157.48], ["M9", 766.636, 161.08], ["M9", 766.636, 164.68], ["M9", 766.636, 168.28],
  ["M9", 805.524, 153.88], ["M9", 805.524, 157.48], ["M9", 805.524, 161.08], ["M9", 805.524, 164.68], ["M9", 805.524, 168.28],
  ["M9", 811.080, 153.88], ["M9", 811.080, 157.48], ["M9", 811.080, 161.08], ["M9", 811.080, 164.68], ["M9", 811.080, 168.28],
  ["M9", 816.636, 153.88], ["M9", 816.636, 157.48], ["M9", 816.636, 161.08], ["M9", 816.636, 164.68], ["M9", 816.636, 168.28],
  ["M9", 855.524, 153.88], ["M9", 855.524, 157.48], ["M9", 855.524, 161.08], ["M9", 855.524, 164.68], ["M9", 855.524, 168.28],
  ["M9", 861.080, 153.88], ["M9", 861.080, 157.48], ["M9", 861.080, 161.08], ["M9", 861.080, 164.68], ["M9", 861.080, 168.28],
  ["M9", 866.636, 153.88], ["M9", 866.636, 157.48], ["M9", 866.636, 161.08], ["M9", 866.636, 164.68], ["M9", 866.636, 168.28],
]
# END BUMP SOURCES
