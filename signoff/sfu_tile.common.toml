[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# port budgets of the tile, from the top's plan
[[timing.port]]
name = "in_*"
input_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "coef_*"
input_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "out_*"
output_ns = [0.0, 0.4]
load_ff = 4.0

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.4]
load_ff = 4.0

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"
