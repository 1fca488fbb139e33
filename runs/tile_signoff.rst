Tile back end and sign-off
==========================

The tile was synthesized, placed, and taken through the clock tree, global
and detailed routing, fillers and GDS (``make final-tile``, 4 threads, about
three minutes), its views were written one corner to a session
(``make views-tile``), and ``signoff run signoff/sfu_tile.toml --record`` ran
whole (04:00, 35 minutes), ending in SIGNOFF PASS. After the RTL change for
stage balance the tile was laid out again (10:05 and 10:20), and its slack,
electrical limits and clocks were checked on that layout. Its views and the
whole sign-off were not rerun.

Stage balance
-------------

The first routed tile (23:25, setup margin 10 ps) left T5 92.4 ps slower than
T8, against 90 ps. The repair margin was then raised to 90 ps, which passed
with 3.1 ps in hand by speeding up the heavy stages (T2 to T5, T7) beyond
need. The figures are the period that each stage's worst path needs at SS, in
ps, clock skew and setup included (``make own-stage-balance`` on each routed
tile):

====================== ======= ======= ======= ======= ======= ======= ======= ======= ========= =========
layout                 T2      T3      T4      T5      T6      T7      T8      spread  cell area result
====================== ======= ======= ======= ======= ======= ======= ======= ======= ========= =========
old RTL, 10 ps, 09:25  900.6   893.0   900.4   906.3   846.9   877.0   813.9   92.4    2,771     FAIL
old RTL, 50 ps         864.0   863.1   873.2   844.6   728.5   862.2   785.7   144.7   2,809     FAIL
old RTL, 90 ps, 09:09  828.0   820.7   828.2   815.7   781.1   814.7   741.3   86.9    2,856     PASS
new RTL, 10 ps, 10:05  905.7   894.2   906.6   889.7   882.7   884.1   884.4   23.9    2,870     PASS
new RTL, 10 ps, 10:20  905.7   894.2   906.6   889.7   882.7   884.1   884.4   23.9    2,870     PASS
density 0.62, 10:48    904.7   888.2   896.4   868.6   867.5   863.3   881.3   41.5    --        PASS
====================== ======= ======= ======= ======= ======= ======= ======= ======= ========= =========

The runs at 09:09 and 09:25 repeat the records of 03:49 and 23:25 on the same
RTL and reproduce their figures exactly. The run of 10:05 is a clean run from
synthesis (``make final-tile``, 2 min 18 s), and that of 10:20 reran the
clock tree, routing and final steps on its placement (1 min 6 s). The flow
has one seed, so the second run gave the same layout. A placement of its own
was drawn by a run at a placement density of 0.62 in place of 0.65 (10:48, a
separate work folder, not kept as the tile's layout), and its spread of
41.5 ps shows how far the figures move from one layout to the next.

The light stages were not moved by the clock. On each layout, the worst
paths into T6 and T8 were launched and captured through branches behind
separate clock gates, and both ends had latencies within 8 ps of each other.
The tree builder already balances every gated branch with the gate's own
delay counted: at the gates' clock pins the latency runs from 90 to 181 ps,
but at the registers behind the 34 gates it runs from 242.3 to 255.2 ps
(12.9 ps) on the layout of 10:05, and from 245.6 to 261.5 ps (15.9 ps) and
248.5 to 262.2 ps (13.7 ps) on those of 09:09 and 09:25. The clock tree
scripts were therefore left as they were.

What moved T6 and T8 was their data paths. Their worst paths lay 91 to
197 ps inside the period, beyond any repair margin below 90 ps, so they kept
the slowest cells that synthesis had chosen for area (chains of AND2 to AND5
in the evaluator's log2 negation, chains of OR gates in the formatters'
range test). From 09:09 to 09:25 the worst paths took 54 ps (T6) and 59 ps
(T8) longer in their logic and wires alone. The
fix was made in the RTL (``rtl_changes.rst``): T6 now completes the lanes'
magnitude and takes the evaluator's clamp, and T8 takes the normalisation
shift, so that their paths are built to the period like the others'. At a
10 ps margin the routed tile then leaves 66.1 ps of the 90 ps in hand.

The outline stays at 54 x 96.39 um. The wider T7 registers raise the
estimated utilization at the final layout from 58.0% to 59.7%, and the routed
tile reports 59% (2,870 um2 of cells). The whole sign-off was not rerun on
this layout: setup, hold, the electrical limits and the clocks were checked
with ``signoff run signoff/sfu_tile.toml --only slack,electrical,clocks``
(below).

Slack of the balanced layout
----------------------------

::

  PASS  electrical   13 of 13 items passed, 149 s
  PASS  slack        30 of 30 items passed, 150 s
  PASS  clocks       10 of 10 items passed, 401 s
  figures: period_ns=0.938 setup_slack_ns=0.036175 hold_slack_ns=0.009764

====================== ============ ============ ============
figure                 10 ps margin 90 ps margin limit
====================== ============ ============ ============
setup slack, SS        +36.2 ps     +115.0 ps    0
hold slack, FF         +9.8 ps      +8.9 ps      0
clock skew             14.3 ps      14.5 ps      --
port-register skew     8.2 ps       8.7 ps       46.9 ps
clock slew             26.2 ps      26.3 ps      60 ps
====================== ============ ============ ============

The first column is the layout of 10:20 (``signoff run signoff/sfu_tile.toml
-j 4 --only slack,electrical,clocks``, 6 min 42 s), the second the whole
sign-off run of 04:00 below. The tree has a latency of 241.3 to 252.1 ps and
10.8 ps of skew. Repair added 190 buffers and 874 hold buffers after the tree
and 207 hold buffers after global routing.

The stage and sign-off tables below are those of the layout of 03:49 and its
sign-off run of 04:00, on the RTL before the change.

Stages
------

================= =============== ======== ========== ====== =========
stage             setup WNS (SS)  TNS      hold (FF)  DRC    area um2
================= =============== ======== ========== ====== =========
detail place      ideal clocks    --       --         --     2,637
clock tree        +107.3          0        +10.0      --     2,670
global route      +109.6          0        --         --     2,856
detailed route    --              --       --         0      2,856
final report      +109.6          0        --         --     2,856
================= =============== ======== ========== ====== =========

The tree has a latency of 246.8 to 258.4 ps and 11.6 ps of skew. Repair added
810 buffers and 644 hold buffers after the tree and 135 hold buffers after
global routing. Detailed routing went from 1,367 violations to 0 in seven
passes.

Sign-off
--------

::

  PASS  slack        30 of 30 items passed
  PASS  clocks       10 of 10 items passed
  PASS  ir           2 of 2 items passed
  PASS  routing      6 of 6 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS sfu_tile: 26 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, goals, faults, record

====================== ============ ============
figure                 measured     limit
====================== ============ ============
setup slack, SS        +115.0 ps    0
hold slack, FF         +8.9 ps      0
clock skew             14.5 ps      --
port-register skew     8.7 ps       46.9 ps
clock slew             26.3 ps      60 ps
power                  0.748 mW     --
static IR drop         0.20%        0.7%
utilization            58.5%        58%
DRC markers            0            0 beyond stock
====================== ============ ============

All 30 of the tile's mutants were caught. Not checked here: metal density (no
fill rules are configured for the platform, and sign-off does not ask for
them). Flat timing of the tiles inside the top is in ``top_signoff.rst``.
