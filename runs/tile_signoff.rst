Tile back end and sign-off
==========================

The tile of release 1.1 is that of the clean ``make signoff
SIGNOFF_RECORD=--record`` of 04:15 on 25 December (commit ``d25f4d3``,
empty ``build/``, 4 threads for the layout, 8 for sign-off), on the RTL whose
T1 and T2 registers are clocked by operation class (``rtl_changes.rst``,
Stream power). The clean run of 03:04 on 25 December (commit ``115e9b0``)
built the same tile: its DEF is identical and its GDS equal to this one but
for the dates in its headers, and its sign-off gave the same figures except
the mutants check's, which set aside two mutants there by its rule and counted
them as survivors here (``mutants.rst``). The section
"Release 1.0 run" and those after it keep the records of the earlier
layouts.

Release 1.1 run
---------------

::

  SIGNOFF PASS sfu_tile: 27 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, faults, record
  figures: synth_cells=16575 die_area_um2=5205.1 core_area_um2=4884.9
  cell_area_um2=2900.3 wire_length_um=84094 power_mw=5.5335 period_ns=0.938
  setup_slack_ns=0.035562 hold_slack_ns=0.008729 timed_endpoints=13094

====================== ============ ============ ================
figure                 release 1.0  release 1.1  limit
====================== ============ ============ ================
setup slack, SS        +28.7 ps     +35.6 ps     0
hold slack, FF         +9.5 ps      +8.7 ps      0
clock skew             12.8 ps      19.0 ps      --
clock latency, SS      229.0 ps     225.3 ps     --
port-register skew     6.8 ps       7.5 ps       46.9 ps
clock slew             26.1 ps      27.1 ps      60 ps
power, stream, TT      7.18 mW      5.53 mW      6.46 mW (goal)
static IR drop         0.26% VDD,   0.26% VDD,   0.7% a rail
                       0.28% VSS    0.29% VSS
utilization            59.2%        60.0%        58% (estimate)
die area               5,205.1 um2  5,205.1 um2  5,210 um2
DRC markers            0            0            0 beyond stock
mutants caught         100%         96.7%        85%
====================== ============ ============ ================

The own checks on this layout, from the same ``make signoff``, pass: stage
balance (T2 to T8 within 47.7 ps, limit 90 ps, so 42.3 ps in hand), control
fanout (25 loads at most), SLVT share (0%), the scan shift through both
chains, the floorplan and scan targets, the four-state reset and the reset
fan-out; and each failed on its bad input. The mutants' survivors are listed
in ``mutants.rst``.

========= ======= ====== ======== =========== =========================================
stage     regs    slack  needs    spread      endpoint
========= ======= ====== ======== =========== =========================================
T1        234     173.9  764.1    shown only  ``t1_c1[2]``
T2        821     36.1   901.9                ``t2_b_sum[79]``
T3        741     58.7   879.3                ``g_lane[1].u_lane.t3_b_term[17]``
T4        409     31.3   906.7    slowest     ``g_lane[3].u_lane.t4_total[29]``
T5        318     48.4   889.6                ``u_poly.t5_polynomial[31]``
T6        266     79.0   859.0    fastest     ``g_format[1].u_format.t6_magnitude[52]``
T7        296     73.1   864.9                ``g_format[3].u_format.t7_exponent[8]``
T8        128     50.3   887.7                ``u_format_shared.t8_result[6]``
========= ======= ====== ======== =========== =========================================

T1 now holds logic (the half select of the table word) and is shown, but
its registers load from the ports and are left out of the spread. T2 holds
the evaluator's copy of the first product rows beside the lanes' rows, 821
registers against 671.

Release 1.0 run
---------------

The tile of release 1.0 is that of the clean ``make signoff`` of 16:12 on 24
December (commit ``9da30b0``).

::

  SIGNOFF PASS sfu_tile: 27 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, faults, record
  figures: synth_cells=16262 die_area_um2=5205.1 core_area_um2=4884.9
  cell_area_um2=2859.2 wire_length_um=80415 power_mw=7.1773 period_ns=0.938
  setup_slack_ns=0.028691 hold_slack_ns=0.009512 timed_endpoints=12662

====================== ============ ================
figure                 measured     limit
====================== ============ ================
setup slack, SS        +28.7 ps     0
hold slack, FF         +9.5 ps      0
clock skew             12.8 ps      --
clock latency, SS      229.0 ps     --
port-register skew     6.8 ps       46.9 ps
clock slew             26.1 ps      60 ps
power, stream, TT      7.18 mW      --
static IR drop         0.26% VDD,   0.7% a rail
                       0.28% VSS
utilization            59.2%        58% (estimate)
die area               5,205.1 um2  5,210 um2
DRC markers            0            0 beyond stock
mutants caught         100%         --
====================== ============ ================

Power is taken over the sustained stream of the workload run (35,130 to
37,799 ns). The own checks on this layout, from the same ``make signoff``,
pass: stage balance (T2 to T8 within 36.2 ps, limit 90 ps), control fanout
(15 loads at most), SLVT share (0%), the scan shift through both chains, the
floorplan and scan targets, the four-state reset and the reset fan-out; and
each failed on its bad input (``make own-checks-fault``, ``make
scan-shift-fault``).

========= ======= ====== ======== =========== ===================================
stage     regs    slack  needs    spread      endpoint
========= ======= ====== ======== =========== ===================================
T2        671     30.8   907.2                ``t2_a_sum[64]``
T3        741     38.9   899.1                ``g_lane[1].u_lane.t3_b_term[12]``
T4        409     21.8   916.2    slowest     ``g_lane[2].u_lane.t4_total[40]``
T5        318     35.5   902.5                ``u_poly.t5_polynomial[31]``
T6        266     32.9   905.1                ``u_format_shared.t6_magnitude[32]``
T7        296     58.0   880.0    fastest     ``u_format_shared.t7_exponent[8]``
T8        128     52.9   885.1                ``g_format[1].u_format.t8_result[6]``
========= ======= ====== ======== =========== ===================================

The stages lie within 36.2 ps of one another, 53.8 ps inside the 90 ps limit,
on the tile built by both clean runs (the same layout twice from an empty
build). The layouts of 10:05 and 10:20 on 24 December below, laid out before
the cloning stage joined the tile's flow (``runs/cloning.rst``), read 23.9 ps.

Stage balance
-------------

The first routed tile (23:25 on 23 December, setup margin 10 ps) left T5
92.4 ps slower than T8, against 90 ps. The repair margin was then raised to
90 ps, which passed with 3.1 ps in hand by speeding up the heavy stages (T2 to
T5, T7) beyond need. The figures are the period that each stage's worst path
needs at SS, in ps, clock skew and setup included (``make own-stage-balance``
on each routed tile):

==================================== ======= ======= ======= ======= ======= ======= ======= ======= ========= =========
layout                               T2      T3      T4      T5      T6      T7      T8      spread  cell area result
==================================== ======= ======= ======= ======= ======= ======= ======= ======= ========= =========
old RTL, 10 ps, 09:25 on 24 December 900.6   893.0   900.4   906.3   846.9   877.0   813.9   92.4    2,771     FAIL
old RTL, 50 ps                       864.0   863.1   873.2   844.6   728.5   862.2   785.7   144.7   2,809     FAIL
old RTL, 90 ps, 09:09 on 24 December 828.0   820.7   828.2   815.7   781.1   814.7   741.3   86.9    2,856     PASS
new RTL, 10 ps, 10:05 on 24 December 905.7   894.2   906.6   889.7   882.7   884.1   884.4   23.9    2,870     PASS
new RTL, 10 ps, 10:20 on 24 December 905.7   894.2   906.6   889.7   882.7   884.1   884.4   23.9    2,870     PASS
density 0.62, 10:48 on 24 December   904.7   888.2   896.4   868.6   867.5   863.3   881.3   41.5    --        PASS
==================================== ======= ======= ======= ======= ======= ======= ======= ======= ========= =========

The runs at 09:09 and 09:25 on 24 December repeat the records of 03:49 on
24 December and of 23:25 on 23 December on the same RTL and reproduce their
figures exactly. The run of 10:05 on 24 December is a clean run from synthesis
(``make final-tile``, 2 min 18 s), and that of 10:20 reran the clock tree,
routing and final steps on its placement (1 min 6 s). The flow has one seed,
so the second run gave the same layout. A placement of its own was drawn by a
run at a placement density of 0.62 in place of 0.65 (10:48 on 24 December, a
separate work folder, not kept as the tile's layout), and its spread of
41.5 ps shows how far the figures move from one layout to the next.

The light stages were not moved by the clock. On each layout, the worst
paths into T6 and T8 were launched and captured through branches behind
separate clock gates, and both ends had latencies within 8 ps of each other.
The tree builder already balances every gated branch with the gate's own
delay counted: at the gates' clock pins the latency runs from 90 to 181 ps,
but at the registers behind the 34 gates it runs from 242.3 to 255.2 ps
(12.9 ps) on the layout of 10:05, and from 245.6 to 261.5 ps (15.9 ps) and
248.5 to 262.2 ps (13.7 ps) on those of 09:09 and 09:25, all of 24 December.
The clock tree scripts were therefore left as they were.

What moved T6 and T8 was their data paths. Their worst paths lay 91 to
197 ps inside the period, beyond any repair margin below 90 ps, so they kept
the slowest cells that synthesis had chosen for area (chains of AND2 to AND5
in the evaluator's log2 negation, chains of OR gates in the formatters'
range test). From 09:09 to 09:25 on 24 December the worst paths took 54 ps
(T6) and 59 ps (T8) longer in their logic and wires alone. The fix was made in
the RTL (``rtl_changes.rst``): T6 now completes the lanes' magnitude and takes
the evaluator's clamp, and T8 takes the normalisation shift, so that their
paths are built to the period like the others'. At a 10 ps margin the routed
tile then leaves 66.1 ps of the 90 ps in hand.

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

The first column is the layout of 10:20 on 24 December (``signoff run
signoff/sfu_tile.toml -j 4 --only slack,electrical,clocks``, 6 min 42 s), the
second the whole sign-off run of 04:00 on 24 December below. The tree has a
latency of 241.3 to 252.1 ps and 10.8 ps of skew. Repair added 190 buffers and
874 hold buffers after the tree and 207 hold buffers after global routing.

The stage and sign-off tables below are those of the layout of 03:49 on
24 December and its sign-off run of 04:00, on the RTL before the change.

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
