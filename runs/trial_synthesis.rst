Trial synthesis
===============

Both levels were synthesized at the SS corner on the LVT and RVT libraries with
a 938 ps clock (``make synth-tile synth-top synth-tile-lanes``), registers kept
by name and clock gates kept. The top takes ``sfu_tile`` as a black box and the
eight ``fakeram_256x128`` as macros. Slack is by ideal clocks and fan-out
wires, before any repair.

First synthesis
---------------

===================================== ======== ========= ========= ============ ==============
run                                   cells    registers area um2  worst slack  estimate
===================================== ======== ========= ========= ============ ==============
sfu_tile, RTL of 22:01 on 23 December 15,692   2,940     2,285.2   -95.0 ps     met, 3 ps
sfu_top, RTL of 22:10 on 23 December  22,651   8,275     14,670.3  -72.4 ps     met, 4 ps
===================================== ======== ========= ========= ============ ==============

The top's area includes 11,007.5 um2 of SRAM. The estimate column is the
synthesis tool's own estimate of the layout (wires, clock tree and port
buffers).

Interpolation lanes
-------------------

The same RTL (of 22:47 on 23 December) was synthesized at both legal values of
INTERP_LANES.

============= ======== ========= ========= ============
INTERP_LANES  cells    registers area um2  worst slack
============= ======== ========= ========= ============
2             10,522   1,887     1,523.4   -87.3 ps
4             15,974   2,956     2,314.1   -73.7 ps
============= ======== ========= ========= ============

Four lanes lie nearer the planned 24,000 cells a tile, so 4 stays the default.
Both counts are below the plan because the interpolation lanes share the
evaluator's squarer and c1 array for all their products (a quad needs only
MA * x and MB * y, the pixels at x+1 and y+1 adding one row of the same tree),
where the plan's estimate assumed two arrays per lane. No cells were added to
approach the estimate. The tile's floorplan is sized from the measured
netlist instead, at 54 by 96.4 um.

The top against its estimate
----------------------------

The top comes to 22,359 cells (RTL of 22:47 on 23 December) against the
estimate of 14,000 and the locked ceiling of 28,000. Its registers alone are
8,291:

================ ========== ==========================================================
unit             registers  contents
================ ========== ==========================================================
u_collector      4,905      OUT 1,065, interpolation delay line 3,072, gather 768
u_feeder_0 to 7  2,400      IN (operands, mask share), interpolation register, lane
                            register and decode controls, 300 a slot
u_issue          696        tag, mask and class pipeline, per-slot control copies
u_reg_if         282        register file, command word, read-back word, handshake
reset sync       8          two synchronizers of four flops
================ ========== ==========================================================

The other 14,068 cells are the eight argument decoders (shifters for exp2 and
sine), the collector's class select and mask gating of 1,024 result bits, the
read-back select and the buffers of the wide control nets. The difference from
the estimate is therefore the registers of the plan itself, as the design
review foresaw (m5), and not added logic.
