Tile back end and sign-off
==========================

The placed tile of 23:24 was taken through the clock tree, global and detailed
routing, fillers and GDS (``make cts-tile grt-tile route-tile final-tile``,
4 threads), its views were written one corner to a session
(``make views-tile``), and ``signoff run signoff/sfu_tile.toml`` ran whole
twice.

Stages
------

================= =============== ======== ========== ====== ========= ============
stage             setup WNS (SS)  TNS      hold (FF)  DRC    area um2  components
================= =============== ======== ========== ====== ========= ============
detail place      +16.4 (ideal)   0        +2.0       --     2,639     17,942
clock tree        +33.0           0        +10.0      --     2,740     19,400
global route      +21.1           0        +10.3      --     2,801     19,724
detailed route    --              --       --         0      2,801     38,296
final report      +31.6           0        +7.4       --     2,801     38,296
================= =============== ======== ========== ====== ========= ============

The tree has 196 buffers, a latency of 246.6 to 258.9 ps and 12.3 ps of skew,
with the clock wires estimated on M5. Hold repair added 982 buffers after the
tree and 324 after global routing. Global routing began with 169 tracks of
overflow on 135 edges and ended with none. Detailed routing went from 1,343
violations to 0 in five passes, with 77,978 um of wire and 160,568 vias.
Timing was met before detailed routing started.

Sign-off
--------

The second whole run (33.5 minutes) passed 25 checks:

::

  PASS  slack        30 of 30 items passed
  PASS  clocks       10 of 10 items passed
  PASS  ir           2 of 2 items passed
  PASS  routing      6 of 6 items passed
  PASS  coverage     3 of 3 items passed
  SIGNOFF FAIL sfu_tile (not signed off): 25 passed; failed: mutants; open: record

====================== ============ ============
figure                 measured     limit
====================== ============ ============
setup slack, SS        +40.3 ps     0
hold slack, FF         +6.9 ps      0
clock skew             13.7 ps      --
port-register skew     6.6 ps       46.9 ps
clock slew at TT       27.3 ps      60 ps
power                  0.752 mW     --
static IR drop         0.25%        0.7%
utilization            57.3%        58%
DRC markers            0            0 beyond stock
====================== ============ ============

Its mutants drew 30 mutants inside the tile's modules and the bench of that
time caught 25. The survivors (a bit of the formatter's leading-zero count,
two special-result sign registers stuck at 1 and a zero flag of one lane)
showed no difference at the result port. The bench was then given warps
that set the leading one of every pixel's magnitude at every position and
the specials of every lane, and a rerun of the tile's mutants caught 30 of
30. ``record`` stays open until the figures are recorded in
``runs/signoff.csv``.

Not checked here: flat timing of the tile inside the top, metal density (no
fill rules are configured for the platform, and sign-off does not ask for
them), and the stage balance after routing, which the tile's own reports put
at about 92 ps between T5 (+31.6 ps) and T8 (+124.0 ps).
