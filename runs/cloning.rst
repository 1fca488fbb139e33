Steering-register cloning
=========================

The cloning stage (``flow/common/clone_registers.tcl``) ran at the end of
detailed placement of both levels on 24 December: the tile with
``make place-tile`` from the tile netlist of 09:09, the top with
``make place-top`` from the top netlist of 09:11 and the tile's routed views of
the sign-off snapshot. Figures are from ``clone_tile.rpt`` and
``clone_top.rpt`` in each level's reports folder, on placed parasitics at SS.
Sinks are the input pins behind a register's buffer tree, and spread is the box
that they span.

Tile
----

None of the tile's 43 steering registers needed a copy. The RTL's copies keep
every register at 30 sinks or fewer within a few micrometres, and the stage's
worst slack stayed at +14.1 ps.

============================ ====== ============== ========= ==============
register                     sinks  spread (um)    slack ps  decision
============================ ====== ============== ========= ==============
``t1_half[0]``               30     4.3 x 4.3      +515.7    none
``t1_half[1]``               5      11.7 x 5.9     +14.1     none (gated)
``t1_half[2]``               17     6.8 x 4.8      +547.9    none
``t5_trans[2]``              16     3.3 x 2.4      +433.4    none
``t1_interp[1]``             11     3.3 x 3.2      +55.1     none
``t1_interp[8]``             11     1.6 x 0.8      +34.0     none
``t1_interp[4]``             10     0.8 x 1.1      +24.7     none
other stage and class bits   2      3.8 x 3.8 max  > +695    none
============================ ====== ============== ========= ==============

``t1_half[1]`` starts the stage's worst path, but it lies behind the T1 clock
gate, has five sinks and no reset, so it is not cloned. Control fanout on the
placed tile is 16 at most (``make own-control-fanout-tile``).

Top
---

20 of the top's 273 steering registers were split, one copy each. Every
feeder's first tile class copy (``u_feeder_N.tile_interp_q[0]``) had 34 sinks
and was halved. Two other feeder class copies and ten of the issue logic's
lane-class registers had 33 sinks in two separate groups.

=================================== ============== ============ ================
register                            before         after        after (copy)
=================================== ============== ============ ================
``u_feeder_0.tile_interp_q[0]``     34, 23.6x21.3  17, 1.8x7.3  17, 0.1x17.8
``u_feeder_1.tile_interp_q[0]``     34, 29.5x17.8  17           17, 5.7x2.2
``u_feeder_2.tile_interp_q[1]``     33, 22.1x34.3  25, 0.5x14.3 8, 21.8x20.2
``u_issue.lane_interp_q[16]``       33, 48.6x5.7   16, 45.0x4.3 18, 7.6x4.9
=================================== ============== ============ ================

Entries are sinks and spread in um. An original's spread includes its scan
link, which stays with it. Slack through the split registers stayed above
+200 ps. The stage's worst slack read -1,541.2 ps before and after the stage,
on paths that no steering register starts; it was not investigated here.
Control fanout on the placed top is 27 at most
(``u_feeder_7.tile_interp_q[2]``, ``make own-control-fanout-top``).

The floorplan check first failed on the top with "copy
u_issue.lane_interp_q[25]_copy1 has another SI net": a copy had been made
before the buffer tree of the register ahead of it in the chain came down, and
repair later buffered that scan link. Every tree now comes down before the
first copy, and the check compares input nets behind buffers. It then passed
(``make check-floorplan-top``).

Proofs
------

============================================ ========================= =====
target                                       layout                    exit
============================================ ========================= =====
``make equivalence-tile-placed``             placed tile, no copies    0
``make equivalence-tile-copies``             trial with 2 copies       0
``make equivalence-tile-copies-fault``       trial, copy D and SE      1
                                             swapped
============================================ ========================= =====

Since the tile needs no copy, a trial layout (``flow/sfu_tile/copies_trial.tcl``,
cluster gap 3 um, two sinks a group) split ``t1_interp[0]`` (8 sinks into 5
and 3) and ``t1_interp[7]`` (10 into 6 and 4). A copy powers up apart from its
original, and the check from power-up (mode replace) ended without an answer
after 260 s, as it did with a copy of the gated ``t1_half[1]``. From reset
(``rst_n`` low for two cycles, unreset registers chosen after it) the trial
proved equal in under a minute, and the fault run reported NOT-EQUIVALENT.
Sign-off's rtl, equiv and structure checks passed on the trial layout
(``build/signoff/sfu_tile.clone_copies``), rtl with 29 of 9,055 points resting
on random cycles (the ``t2_a_carry`` products), so no ``[[retimed]]`` entry was
needed.

Not done
--------

The top's cloned layout was not proved by the equivalence tool, and neither
level was taken through the clock tree and routing with the stage, so the
control-fanout check after routing and sign-off on a routed layout were not
run. Copies whose sinks sit together were not merged.
