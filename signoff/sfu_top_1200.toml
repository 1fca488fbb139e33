include = ["signoff/sfu_top_1200.limits.toml", "signoff/sfu_top.sources.toml", "signoff/sfu_top.common.toml"]
design = "$grade_dir/sfu_top_1200.json"

[vars]
grade_dir = "build/grade_1200"

# The top is laid out from the RTL with release 1.2's patch at 833 ps, and
# the register-reset ECO goes into its routed layout. The synthesis of the
# RTL with both patches is the reference of equiv.
[files]
synth = "$grade_dir/eco_register/synth/sfu_top/sfu_top.v"
def = "$grade_dir/eco_register/flow/results/asap7/sfu_top/eco_register/6_final.def"
gds = "$grade_dir/eco_register/flow/results/asap7/sfu_top/eco_register/6_final.gds"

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

# The ECO adds gates to the grade's routed top of release 1.3 and moves none
# of its cells. Fill cells are taken out and placed again, which placement
# does not count.
[frozen]
start = "$grade_dir/flow_top/results/asap7/sfu_top/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.4 changes the register side's handshake across a register reset alone, on the routed top of release 1.3"

# The change takes eight gates: the hold inverted, an OR on each of the two
# requests, and five for the advance's next state. Repair may add a buffer on
# each, so 16 in all. No cell of the start layout is removed or moved.
[[goal]]
figure = "cells_added"
max = 16

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
