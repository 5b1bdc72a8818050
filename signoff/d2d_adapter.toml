include = "signoff/d2d_adapter.limits.toml"
design = "design.json"

[files]
synth = "build/synth/d2d_adapter/synth.v"
def = "build/pnr/d2d_adapter/3_place.def"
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
hold = { scan_en = 0 }
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains, with lock-up latches between levels, are stitched by placement"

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
