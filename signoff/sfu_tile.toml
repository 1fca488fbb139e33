include = ["signoff/sfu_tile.limits.toml", "signoff/sfu_tile.common.toml"]
design = "designs/sfu_tile.json"

[files]
synth = "build/synth/sfu_tile/sfu_tile.v"
def = "build/flow_tile/results/asap7/sfu_tile/base/6_final.def"
gds = "build/flow_tile/results/asap7/sfu_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sfu_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sfu_tile.sdc"]

[[extra_bench]]
top = "sfu_tile_tb"
files = ["tb/sfu_tile_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]
