Tile back end and sign-off
==========================

The tile was synthesized, placed, and taken through the clock tree, global
and detailed routing, fillers and GDS (``make final-tile``, 4 threads, about
three minutes), its views were written one corner to a session
(``make views-tile``), and ``signoff run signoff/sfu_tile.toml --record`` ran
whole (04:00, 35 minutes), ending in SIGNOFF PASS.

Stage balance
-------------

The first routed tile (23:25, setup margin 10 ps) left T5 92.4 ps slower than
T8, against 90 ps. T6 and T8 carry less logic than the other stages, and
timing repair had stopped at 10 ps of slack on the heavy ones. The repair
margin was raised so that the heavy stages are sped up until they come within
90 ps of the light ones (``make own-stage-balance`` on each routed tile):

============ ======= ======= ======= ======= ======= ======= ======= ======= ========= =========
margin       T2      T3      T4      T5      T6      T7      T8      spread  cell area result
============ ======= ======= ======= ======= ======= ======= ======= ======= ========= =========
10 ps        900.6   893.0   900.4   906.3   846.9   877.0   813.9   92.4    2,771     FAIL
50 ps        864.0   863.1   873.2   844.6   728.5   862.2   785.7   144.7   2,809     FAIL
90 ps        828.0   820.7   828.2   815.7   781.1   814.7   741.3   86.9    2,856     PASS
============ ======= ======= ======= ======= ======= ======= ======= ======= ========= =========

The figures are the period that each stage's worst path needs at SS, in ps,
clock skew and setup included. The light stages' own figures move by up to
120 ps from one layout to the next, because each stage's registers hang on a
gated branch of the tree and those branches' skews differ, so 3.1 ps of the
90 ps remain in hand. Moving work into T6 and T8 in the RTL would leave more,
and was not done.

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
