Top placement
=============

The top netlist of 22:47 on 23 December was placed with ``make place-top`` at
4 threads on the 480 by 192 um floorplan, with interim tile views written from
the tile's placed database. Every figure that crosses a tile boundary
therefore rests on those views and is an estimate. Timing is at SS with scan
flops, clock gates, OCV and uncertainty on ideal clocks.

Runs
----

============================================== ==================== ====================
run                                            setup WNS / TNS      hold WNS / TNS (FF)
============================================== ==================== ====================
trial netlist, hand-written tile stand-in      -210.9 / -1,464 ps   not run
same, with setup repair at placement           -32.9 / -402 ps      not run
scan stitch, chains balanced                   -49.3 / -576 ps      -13.9 / -332 ps
views from the tile's database, SRAM moved     -13.8 / -33 ps       -9.5 / -8,930 ps
beside ``coef_``
final, clean rebuild                           -10.7 / -39.9 ps     -9.5 / -8,873 ps
============================================== ==================== ====================

The second row shows the cause of the first: the paths were unbuffered long
wires across the band, which placement repair mends. Moving each SRAM under
its tile's ``coef_`` pins took the SRAM read path from -49 ps to within 14 ps.
Hold is on ideal clocks and is left to the clock-tree stage.

The final run has 26,220 placed cells and 4,640 um2 of cells (band
utilization 16.3%). 93% of the feeders' cells and 94% of the collector slices'
cells lie in their own slot without fences. A trial global route ended with no
overflow. Its tightest spot, 99% full, is an SRAM's pin edge under its tile,
and its timing was WNS -90.2 ps and TNS -1,220 ps.

Paths of the review
-------------------

* ``op_valid`` to the westmost IN clock gate (``u_feeder_0.u_in_gate``, m2)
  uses 314 ps of the 535 ps left after the input delay, with 62.5 ps of gate
  setup and +158.6 ps of slack on an ideal clock.
* The reset gating from ``rst_n`` to ``op_ready`` and ``res_valid`` meets its
  bound with +38.9 ps at placement and +72 ps after the trial route.
* The read-back select in ``u_reg_if.u_core_side`` crosses the die to
  ``read_word_q`` at -8.8 ps (-90 ps after the trial route). It is the worst
  path after routing and calls for an RTL change.
* The SRAM address paths, about 20 logic levels from the quarter select
  through the argument decode, end at -10.7 ps.

Not run here: clock tree, hold repair, IR drop, DRC and detailed routing.
