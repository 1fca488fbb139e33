Speed grade 1,200 MHz
=====================

The grade's levels, ``sfu_tile_1200`` and ``sfu_top_1200``, were laid out at
833 ps with ``make GRADE=1200`` on 25 December, from the RTL of release 1.1
(the tile) and the RTL with release 1.2's patch (the top). Timing is at SS
for setup and FF for hold, with scan flops, clock gates, 5% OCV and 28 ps of
setup uncertainty, as in the base grade. Every run below used the stock flow
with the project's hooks at 4 threads.

The routed layouts of the clean run of 17:00 are ``sfu_top_1200_routed.png``
and ``sfu_tile_1200_routed.png``, drawn by ``flow/sfu_top/picture.tcl`` and
``flow/common/picture.tcl`` and scaled down for the repository.

Synthesis
---------

Synthesis at 833 ps, by fan-out wires and ideal clocks, before any repair:

========== ======== ========= ============= ============================================
level      cells    registers worst slack   worst path
========== ======== ========= ============= ============================================
tile       17,292   3,213     -62.9 ps      ``t1_interp`` to ``t2_linear_sum``
top        22,598   8,323     -181.4 ps     ``u_issue.slot_lane_select_q`` to an SRAM's
                                            address, through the feeder's decode
========== ======== ========= ============= ============================================

A trial synthesis of the tile with SLVT among its libraries gave 16,640 cells,
1,709 of them SLVT (10%), and a worst slack of -67.4 ps. Synthesis picks
threshold voltages by its own wire estimate, so the grade synthesizes with
LVT and RVT and leaves SLVT to the layout's repair, which sees the wires.

Tile
----

Placed timing before the tree, worst path into each stage (``3_stage_summary.rpt``
of the run of 15:48):

====== ========= ======== ===================================================
stage  slack     needs    endpoint
====== ========= ======== ===================================================
T1     +154.1 ps 678.9 ps ``t1_interp[2]`` (input path)
T2     +17.8 ps  815.2 ps ``t2_a_sum[55]``
T3     +36.3 ps  796.7 ps ``u_poly.t3_linear[41]``
T4     +22.0 ps  811.0 ps ``u_poly.t4_quadratic_sum[14]``
T5     +67.4 ps  765.6 ps ``u_poly.t5_polynomial[10]``
T6     +31.8 ps  801.2 ps ``g_format[3].u_format.t6_magnitude[52]``
T7     +47.6 ps  785.4 ps ``u_format_shared.t7_exponent[8]``
T8     +63.6 ps  769.4 ps ``g_format[1].u_format.t8_result[21]``
====== ========= ======== ===================================================

Every stage met 833 ps at placement, so no stage needed the bound of 5%.
The worst slack after the tree was +25.5 ps setup and +10.1 ps hold, and the
routed tile ended at +32.8 ps (flow's final report). The clean run of 17:00
built the same tile, and its stages lie within 54.7 ps of each other at SS
(``make own-stage-balance``, T6 the lightest).

The first routed tile had SLVT fill and decap cells beside its SLVT logic. An
attempt to place only LVT and RVT fill stopped in the filler step (DPL-0050,
no filler for the SLVT implant), because a gap next to an SLVT cell takes an
SLVT filler, so the platform's list of fill cells stands. Fill and decap cells
are not counted in the SLVT share.

Top
---

The first placement (trial of 15:24) showed 31 flops swapped to SLVT by the
floorplan's timing repair (scan flops after the swap, and one reset
synchronizer flop), and HB1xp67 delay cells in SLVT in the repair of long
wires. The grade's list of cells that repair may not use now bars SLVT
buffers, delay cells, flops and latches.

Placed timing before the tree, by path class, on the clean run's top (the
``make signoff`` of 17:00 on 25 December, commit ``b5993d7``;
``3_place_top.rpt``, written from its ``3_place.odb`` by
``flow/sfu_top/report_place.tcl``):

============ ========= ========== ====== ==========================================
class        slack     needs      of clk endpoint
============ ========= ========== ====== ==========================================
input        +116.4 ps 716.6 ps   86.0%  ``u_issue.slot_interp_q[0]``
output       +98.7 ps  734.3 ps   88.2%  ``res_valid``
reset gate   -339.7 ps 1,172.7 ps 140.8% ``res_valid``
SRAM address +39.3 ps  793.7 ps   95.3%  ``u_ram_3.u_sram/addr_in[4]``
SRAM read    +357.1 ps 475.9 ps   57.1%  ``u_tile_7/coef_data[95]``
tile in      +83.2 ps  749.8 ps   90.0%  ``u_tile_7/in_data[17]``
tile out     +345.8 ps 487.2 ps   58.5%  ``u_collector.gen_slot[0].out_q[124]``
============ ========= ========== ====== ==========================================

Every class but the reset gate is within 5% of 833 ps at placement. The SRAM
address path, which the plan expected about 115 ps short, met with 39.3 ps.
Its worst path runs from ``u_issue.slot_lane_select_q[15]`` (fan-out 28,
136 ps to its output) through 17 gates of the feeder's decode, 13 of them
SLVT after the placement's repair, to the SRAM's address pin at 715.7 ps
against 755 ps (50 ps of SRAM setup). The reset gate's path at placement is
the unrepaired buffer chain from ``rst_n`` on the west edge to the
synchronizer in the middle of the band (550 ps of it in HB and BUFx2 cells),
because no repair before global routing searches the synchronizers' clear
arcs. The flow repairs it after global routing, where the SDC's
``sta_preset_clear_arcs_enabled`` is set.

By stage, on the same run (``4_clock_top.rpt``, ``5_1_clock_top.rpt``,
``6_clock_top.rpt``):

============ ========= ========== ========= ================================
class        tree      global     routed
                       route
============ ========= ========== ========= ================================
input        +42.7 ps  +15.8 ps   +38.4 ps  after hold repair
output       +61.6 ps  +84.2 ps   +69.5 ps
reset gate   -114.0 ps +36.8 ps   +72.9 ps  repaired after global routing
SRAM address +24.5 ps  +12.1 ps   +24.2 ps
SRAM read    +381.6 ps +383.1 ps  +386.5 ps
tile in      +53.9 ps  +40.0 ps   +57.9 ps
tile out     +289.9 ps +267.9 ps  +304.4 ps
worst setup  -114.0 ps +11.8 ps   +24.2 ps
worst hold   +10.1 ps  +12.1 ps   +10.3 ps
============ ========= ========== ========= ================================

``make own-reset-gate`` on the routed top gives the gate's own figure.

The SRAM clock's lead over its feeder at FF is 39.3 to 50.3 ps, and none of
the 1,104 SRAM input pins ends on a hold buffer, so the SRAMs' 50 ps input
hold is met by the lead and the wire alone.

Hold buffers, by class:

============== ======= ========= ======= =====
stage          scan    collector other   total
============== ======= ========= ======= =====
clock tree     28      167       2,332   2,527
global route   93      999       3,361   4,453
============== ======= ========= ======= =====

The count misses the aim of 3,000, as the base grade's does (5,090). The
class ``other`` is mostly the operand inputs, whose input delay counts from
the port reference register of another slot, and their hold buffers sit on
the input paths, where the input class keeps +38.4 ps of setup at SS after
repair. The miss stands as a row of the project's own in ``signoff/pending``.

SLVT hold guard
---------------

The first routed top (run of 15:32, without the guard) ended at +18.5 ps
setup and +9.8 ps hold with 4,019 hold buffers, 12.5% SLVT, and four SLVT
outputs with under 15 ps of FF hold slack (the least 9.7 ps, an inverter of
the core reset's hold select), so ``make own-slvt-hold-top`` failed there.
The guard (``flow/common/slvt_hold_guard.tcl``) returned 1 cell of the tile
and 5 of the top to LVT after the tree, and none after global routing, and
the check passes on both routed levels (run of 15:52).

Control fanout
--------------

On the top of 15:52, ``make own-control-fanout-top`` failed: feeder 7's
``tile_interp_q[3]`` drove 33 pins against the limit of 32. The cloning step
counts 32 free loads and the scan input, which stays on the original, and
splits a register only beyond 32 free loads. In the base grade the repair
leaves buffers on these nets, so the register itself drives 10 pins; at 833
ps the repair took them off. The grade's top now copies a steering register
beyond 31 free loads (``CLONE_MAX_LOADS``), and the run of 16:32 gave at most
28 loads, +24.2 ps setup and +10.3 ps hold.

SLVT flops
----------

The grade's list of cells that repair may not use names the SLVT flops, but
the clean run's top holds 29 SLVT scan flops (21 SDFHx1 and 8 SDFHx2) of its
8,351 flops, among them ``u_issue.slot_lane_select_q[15]`` at the head of the
SRAM address path. They appear by global placement, when the scan swap has
already given every flop its SDFH twin, so the swap to SLVT came from the
timing repair that runs in the floorplan or placement stage, past the list.
The tile has none. No SLVT flop has less than 15 ps of hold slack at FF
(``make own-slvt-hold-top`` passed), and they count in the SLVT share
(11.5%). The specification's rule that flops stay LVT is not met at the top,
and the cause in the repair was not traced further.
