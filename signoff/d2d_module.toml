include = "signoff/d2d_module.limits.toml"
design = "designs/d2d_module.json"

[files]
synth = "build/synth/d2d_module/synth.v"
def = "build/pnr/d2d_module/3_place.def"
gds = "build/pnr/d2d_module/d2d_module.gds"

[[mode]]
name = "func"
sdc = ["constraints/d2d_module_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/d2d_module_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by placement"

# PORT BUDGETS
# The partition's boundary budgets hold in both modes, since shift only lengthens the period.
[[timing.port]]
name = "rx_lane*"
input_ns = [0.0, 0.480]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "tx_lane*"
output_ns = [0.0, 0.480]
load_ff = 5

[[timing.port]]
name = "flit_in_*"
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "flit_out_*"
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "sb_*"
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "reg_*"
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "pm_*"
input_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "link_*"
output_ns = [0.0, 0.500]
load_ff = 5

[[timing.port]]
name = "park"
output_ns = [0.0, 0.500]
load_ff = 5

[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"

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
