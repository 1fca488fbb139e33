include = ["signoff/sfu_tile_1200.limits.toml", "signoff/sfu_tile.common.toml"]
design = "$grade_dir/sfu_tile_1200.json"

[vars]
grade_dir = "build/grade_1200"

[files]
synth = "$grade_dir/synth/sfu_tile/sfu_tile.v"
def = "$grade_dir/flow_tile/results/asap7/sfu_tile/base/6_final.def"
gds = "$grade_dir/flow_tile/results/asap7/sfu_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sfu_tile.sdc"]
vars = { SFU_CLK_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/sfu_tile.sdc"]
vars = { SFU_CLK_PS = "833" }

[[extra_bench]]
top = "sfu_tile_tb"
files = ["tb/sfu_tile_tb.sv"]
plusargs = ["+seed=1 +period_ns=0.833", "+seed=2 +period_ns=0.833", "+seed=3 +period_ns=0.833"]
