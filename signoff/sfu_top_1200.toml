include = ["signoff/sfu_top_1200.limits.toml", "signoff/sfu_top.sources.toml", "signoff/sfu_top.common.toml"]
design = "$grade_dir/sfu_top_1200.json"

[vars]
grade_dir = "build/grade_1200"

# the top synthesized from the patched RTL at 833 ps
[files]
synth = "$grade_dir/synth/sfu_top/sfu_top.v"
def = "$grade_dir/flow_top/results/asap7/sfu_top/base/6_final.def"
gds = "$grade_dir/flow_top/results/asap7/sfu_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sfu_top.sdc"]
vars = { SFU_CLK_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/sfu_top.sdc"]
vars = { SFU_CLK_PS = "833" }

# the grade's tile, with its sign-off run
[[macro]]
name = "sfu_tile"
lef = "$grade_dir/flow_tile/views/sfu_tile.lef"
gds = "$grade_dir/flow_tile/results/asap7/sfu_tile/base/6_final.gds"
lib = { slow = "$grade_dir/flow_tile/views/sfu_tile_slow.lib", typical = "$grade_dir/flow_tile/views/sfu_tile_typical.lib", fast = "$grade_dir/flow_tile/views/sfu_tile_fast.lib" }
report = "build/signoff/sfu_tile_1200/report.json"
