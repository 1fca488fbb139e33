include = ["signoff/sfu_top.limits.toml", "signoff/sfu_top.sources.toml", "signoff/sfu_top.common.toml"]
design = "$eco_dir/design.json"

[vars]
eco_dir = "build/eco"
top_work = "build/flow_top"

# the patched RTL's synthesis is the reference of equiv, and the ECO's
# routed top is the layout
[files]
synth = "$eco_dir/synth/sfu_top/sfu_top.v"
def = "$eco_dir/flow/results/asap7/sfu_top/eco/6_final.def"
gds = "$eco_dir/flow/results/asap7/sfu_top/eco/6_final.gds"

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


# The ECO adds gates to the base's routed top and moves none of its cells.
# Fill cells are taken out and placed again, which placement does not count.
[frozen]
start = "$top_work/results/asap7/sfu_top/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.2 changes the sine of -0 in the feeders' argument decode alone, on the routed top of release 1.1"

# The netlist difference is the sine-lane term of each of the eight feeders
# and the two fields that it sets (lane_q[28] and lane_q[29]). Each feeder
# takes at most three gates when the decode's nets carry the term's literals
# in their own polarity (a 4-input AND and two ORs), and one inverter more for
# each literal that is found only inverted, so 8 x 7 = 56 at most. Repair may
# add one buffer on each feeder's new paths, so 64 in all. No cell of the start
# layout is removed or moved.
[[goal]]
figure = "cells_added"
max = 64

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
