Steering-register cloning
=========================

The cloning stage (``flow/common/clone_registers.tcl``) runs at the end of
detailed placement of both levels. The figures below are from the clean
``make signoff`` of 16:12 on 24 December (commit ``9da30b0``), read from
``clone_tile.rpt`` and ``clone_top.rpt`` in each level's reports folder, on
placed parasitics at SS. Sinks are the input pins behind a register's buffer
tree, and spread is the box that they span.

Tile
----

One of the tile's 43 steering registers was split. ``t1_interp[5]`` had 19
sinks over 11.6 x 14.6 um and +51.4 ps through it, within the 25 ps window of
the stage's worst slack (+36.7 ps), and took one copy:

============================ ====== ============== ========= ==============
register                     sinks  spread (um)    slack ps  decision
============================ ====== ============== ========= ==============
``t1_interp[5]`` before      19     11.6 x 14.6    +51.4     one copy (slack)
``t1_interp[5]`` after       10     1.6 x 1.4      +36.5
``t1_interp[5]_copy1``       9      11.6 x 11.9    +73.4
other 42 registers           30 max                          none
============================ ====== ============== ========= ==============

The stage's worst slack went from +36.7 to +36.5 ps. The RTL's copies keep
every other register at 30 sinks or fewer.

Top
---

19 of the top's 273 steering registers were split, one copy each: eight
feeders' first tile class copies (``u_feeder_N.tile_interp_q[0]``, 34 sinks,
split for load count), three further feeder class copies and eight of the
issue logic's lane-class registers (33 sinks in two groups over 22 to 47 um,
split by cluster). Slack through each was +249 ps or more, so none was split
for slack.

=============================== ============= ============= ============
register                        before        after         after (copy)
=============================== ============= ============= ============
``u_feeder_0.tile_interp_q[0]`` 34, 25.4x25.6 17, 3.7x5.4   17, 0.6x21.6
``u_feeder_4.tile_interp_q[0]`` 34, 27.5x21.9 17, 27.2x19.7 17, 5.3x1.9
``u_feeder_2.tile_interp_q[1]`` 33, 0.6x33.0  20, 0.6x15.4  13, 0.1x16.0
``u_issue.lane_interp_q[16]``   33, 47.6x7.3  15, 29.6x4.1  18, 4.7x5.4
=============================== ============= ============= ============

Entries are sinks and spread in um; an original's spread includes its scan
link. The SDC is read again at the start of the stage: read only at
synthesis, before the scan flops were swapped in, it had left the chain
outputs timed against the functional period, and the stage's worst slack read
-1,541.3 ps on ``u_collector.valid_q`` to ``scan_out[15]``, which hid every
functional path from the slack criterion. With the SDC read again, the worst
slack before the stage is -66.2 ps, on the reset gate's bound from ``rst_n``
to ``op_ready``. After the stage it reads -179.1 ps on that path: the stage's
closing ``repair_design`` buffered the copies' new nets (286 buffers on 74
nets) and resized a buffer on the reset net. Timing repair after the tree
restores it, and the routed top meets setup with +22.6 ps in the flow's
extracted report. Control fanout on the routed top is held by
``make own-control-fanout-top`` in the own checks of the same run.

The top's scan chains are linked again after the tree (``scan_order.tcl``),
which left each copy on its original's old link: the first clean run of 15:31
on 24 December failed ``make scan-shift-top`` with chains that branched at a
copy. The copies now stay off the relinked chains and take their original's
scan input, and the trace counts a copy off the chain where the same link
reaches it and its original through buffers with the same polarity, since hold
repair may buffer the two inputs apart. The fault run moves a copy's scan
input elsewhere and sees the trace fail (``make scan-shift-fault``).

Proofs
------

============================================ ========================= =====
target                                       layout                    exit
============================================ ========================= =====
``make equivalence-tile-placed``             placed tile, no copies    0
``make equivalence-tile-copies``             trial with 2 copies       0
``make equivalence-tile-copies-fault``       trial, copy D and SE      1
                                             swapped
``make equivalence-top-cloned``              placed top, 19 copies     0
``make equivalence-top-cloned-fault``        placed top, first copy's  1
                                             D and SE swapped
============================================ ========================= =====

Since the tile needs no copy, a trial layout (``flow/sfu_tile/copies_trial.tcl``,
cluster gap 3 um, two sinks a group) split ``t1_interp[0]`` (8 sinks into 5
and 3) and ``t1_interp[7]`` (10 into 6 and 4). A copy powers up apart from its
original, and the check from power-up (mode replace) ended without an answer
after 260 s, as it did with a copy of the gated ``t1_half[1]``. From reset
(``rst_n`` low for two cycles, unreset registers chosen after it) the trial
proved equal in under a minute, and the fault run found a difference.
Sign-off's rtl, equiv and structure checks passed on the trial layout
(``build/signoff/sfu_tile.clone_copies``), rtl with 29 of 9,055 points resting
on random cycles (the ``t2_a_carry`` products), so no ``[[retimed]]`` entry was
needed.

Proof of the routed layouts
---------------------------

The sign-off command's ``equiv`` and ``rtl`` checks compare the routed netlist
of each level, copies included, with the RTL (``scan_en`` and ``test_mode`` at
0). Both passed on both levels in the clean run of 16:12 on 24 December
(``runs/README.rst``). Copies whose sinks sit together were not merged.

Proof of the placed top
-----------------------

``make equivalence-top-cloned`` proves the top's placed layout after the
cloning stage (``3_place.def``) equal to the top's RTL with the equivalence
tool, the eight tiles and eight SRAMs compared at their pins, ``scan_en``
and ``test_mode`` at 0. It was run on the release layout (clean run of
16:12 on 24 December, commit ``9da30b0``) with the files of commit
``a670ed0``: the 19 copies (``tile_interp_q[0]`` of each feeder,
``tile_interp_q[1]`` of feeders 2 to 4, and ``lane_interp_q`` and
``lane_transcendental_q`` at lanes 16, 21, 25 and 30 of the issue logic)
proved equal, exit 0, in 148 s on four threads, over 1,099 outputs and 3,216
pins of the boxes. The fault run, the first copy's D and SE nets swapped,
found a difference (exit 1, at ``u_tile_0.in_data[14]``) in 95 s.

The copies sit behind the core's reset synchronizer, so they are set only
from the fourth tick of ``rst_n`` low, and the proof starts from a reset of
four ticks. Runs from two ticks, and from four ticks without counting the
ticks of both clocks during the reset, ended without an answer (exit 2,
after 1,107 s and 1,472 s). The job that passes counts every clock's ticks
during the reset and, as the tool states, compares nothing within the
reset's rounds: a netlist that needed a longer reset, or spoiled a load
during it, could pass. With two clocks it also leaves out glitches on clocks
and clears. The top's placed layout before cloning (``3_4_place_resized``)
proved equal in about 10 s both from power-up and from reset, so the copies
are what makes the proof hard. Both targets run in ``make signoff``.

Release 1.1
-----------

On the layout of release 1.1 (clean run of 04:15 on 25 December, commit
``d25f4d3``) the cloning stage copied 29 of the 273 steering registers into 31
copies: ``tile_interp_q[0]`` of each feeder and ``tile_interp_q[1]`` of feeder
3, and ``lane_interp_q`` and ``lane_transcendental_q`` at lanes 0, 1, 4, 16,
20, 21, 22, 26, 29 and 30 (lane 29's two copies each). Repair after cloning
put an HB1xp67 between ``lane_interp_q[29]`` and its copies' D pins, which the
floorplan check first took for another net, since it traced only BUF cells.
It now takes the kit's HB delay cells as buffers too, and a copy whose D pin
was moved onto another net still fails it (exit 1).

``make equivalence-top-cloned`` ended without an answer on this layout: exit
2 in the clean run (1,068 s of the search's budget of 1,200 s, with the
machine loaded) and again alone in the working tree on the identical layout
(1,034 s). The tool named the copies of ``tile_interp_q[0]`` as registers
for which it found no partner. The fault run still ended with exit 1. The
sign-off command's ``equiv`` and ``rtl`` checks, which compare the routed top
with its copies against the RTL, pass on this layout.

Release 1.2
-----------

The proof of the copies now has two links (``tools/README.rst``): the placed
layout before cloning (``3_4_place_resized.def``, whose netlist the detailed
placement leaves unchanged) against the RTL, then the layout with its copies
(``3_place.def``) against that layout, with each copy mapped to its original
and every other register held to its name. On release 1.1's layout the links
ended EQUIVALENT in 10.6 s and 21.2 s (exit 0), and the fault run, a copy
whose D and SE pins are swapped, ended NOT-EQUIVALENT (exit 1) in 59 s. In
the clean run of release 1.2 (10:49 on 25 December), which rebuilt the same
31 copies, the two links took 40 s together and the fault run 68 s. A proof
that matches the copies to their originals, as the synthesis manual's entry
on register copies advises, was what the single proof against the RTL
lacked, not its budget.
