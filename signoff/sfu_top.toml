include = "signoff/sfu_top.limits.toml"
design = "design.json"

[files]
synth = "build/synth/sfu_top/sfu_top.v"

[[mode]]
name = "func"
sdc = ["constraints/sfu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sfu_top.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.sv"]

[[macro]]
name = "sfu_tile"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ports that the locked limits leave out, in both modes
[[timing.port]]
name = "*clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*rst_n"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_R"

# shift mode: the functional budgets stand
[[timing.port]]
name = "op_*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "res_*"
modes = ["shift"]
output_ns = [0.0, 0.420]
load_ff = 4.0

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
