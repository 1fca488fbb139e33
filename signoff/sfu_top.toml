include = ["signoff/sfu_top.limits.toml", "signoff/sfu_top.sources.toml", "signoff/sfu_top.common.toml"]
design = "design.json"

[vars]
synth_dir = "build/synth"
top_work = "build/flow_top"

[files]
synth = "$synth_dir/sfu_top/sfu_top.v"
def = "$top_work/results/asap7/sfu_top/base/6_final.def"
gds = "$top_work/results/asap7/sfu_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sfu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sfu_top.sdc"]

# the tile's views and layout from its own routed flow; its sign-off run is
# build/signoff/sfu_tile
[[macro]]
name = "sfu_tile"
lef = "build/flow_tile/views/sfu_tile.lef"
gds = "build/flow_tile/results/asap7/sfu_tile/base/6_final.gds"
lib = { slow = "build/flow_tile/views/sfu_tile_slow.lib", typical = "build/flow_tile/views/sfu_tile_typical.lib", fast = "build/flow_tile/views/sfu_tile_fast.lib" }
