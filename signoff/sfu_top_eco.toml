include = ["signoff/sfu_top.limits.toml", "signoff/sfu_top.sources.toml", "signoff/sfu_top.common.toml"]
design = "$eco_dir/design.json"

[vars]
eco_dir = "build/eco_register"
top_work = "build/flow_top"

# The RTL with both patches is the design, its synthesis the reference of
# equiv, and the routed top after both ECOs the layout.
[files]
synth = "$eco_dir/synth/sfu_top/sfu_top.v"
def = "$eco_dir/flow/results/asap7/sfu_top/eco_register/6_final.def"
gds = "$eco_dir/flow/results/asap7/sfu_top/eco_register/6_final.gds"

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


# The ECOs add gates to the base's routed top and move none of its cells.
# Fill cells are taken out and placed again, which placement does not count.
[frozen]
start = "$top_work/results/asap7/sfu_top/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.2 changes the sine of -0 in the feeders' argument decode, and release 1.4 the register side's handshake across a register reset, both on the routed top of release 1.1"

# The sine's netlist difference is the sine-lane term of each of the eight
# feeders and the two fields that it sets (lane_q[28] and lane_q[29]). Each
# feeder takes at most three gates when the decode's nets carry the term's
# literals in their own polarity (a 4-input AND and two ORs), and one
# inverter more for each literal that is found only inverted, so 8 x 7 = 56
# at most. Repair may add one buffer on each feeder's new paths, so 64 in
# all. The register side's change takes eight gates (the hold inverted, an OR
# on each request, and five for the advance's next state), so 72 in all. No
# cell of the start layout is removed or moved.
[[goal]]
figure = "cells_added"
max = 72

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
