Top back end and sign-off
=========================

The top of release 1.1 is that of the clean ``make signoff
SIGNOFF_RECORD=--record`` of 04:15 on 25 December (commit ``d25f4d3``,
empty ``build/``): synthesized, placed with the steering registers cloned,
taken through the clock tree, global and detailed routing, fill and GDS on
the tile's routed views of the same run (``make finish-top``, 4 threads), its
views written one corner to a session (``make views-top``), and ``signoff
run signoff/sfu_top.toml -j 8 --record`` run whole. Its layout is that of the
top flow of 03:44 on 25 December in the working tree (identical DEF). The
section "Release 1.0 run" and those after it keep the records of the earlier
layouts.

Release 1.1 run
---------------

::

  SIGNOFF PASS sfu_top: 29 passed; not applicable: frozen, antenna, rebuilt,
  faults, record
  figures: synth_cells=22587 die_area_um2=92160 core_area_um2=43484
  cell_area_um2=5381 wire_length_um=5.391e+05 power_mw=111.52
  period_ns=0.938 setup_slack_ns=0.034927 hold_slack_ns=0.010133

====================== ================ ================ ==================
figure                 release 1.0      release 1.1      limit
====================== ================ ================ ==================
setup slack, SS        +28.5 ps         +34.9 ps         0
hold slack, FF         +7.0 ps          +10.1 ps         0 (func and shift)
clock latency, SS      487.6 ps         493.9 ps         --
clock skew             56.5 ps          53.5 ps          --
port-register skew     29.0 ps          27.1 ps          46.9 ps
clock slew             33.0 ps          33.1 ps          60 ps
power, stream, TT      129.2 mW         111.5 mW         116.3 mW (goal)
tiles and SRAMs        114.1 mW         97.7 mW          --
static IR drop         0.68% VDD,       0.56% VDD,       1.8% a rail
                       0.95% VSS        0.89% VSS
cell area              6,084.7 um2      5,381.0 um2      --
placed cells           42,707           35,160           --
hold buffers           5,384            5,090            3,000 (aim)
DRC markers            0                0                0 beyond stock
mutants caught         30 of 30         30 of 30         85%
====================== ================ ================ ==================

Each tile counts with the 5.533 mW of its own run. The top's own cells take
13.8 mW against 15.0 mW. Two changes in the top's flow came with the RTL of
release 1.1:

* Each SRAM's clock now passes the clock gate in ``sfu_table_ram``. The tree
  builder holds that gate off, as it held the SRAM's pin before, and
  ``sram_clocks.tcl`` hangs it on its slot's tap after the tree, with the
  gate sized up from the RTL's ICGx1 to ICGx4. With ICGx1 the edge at the
  SRAM's 25 fF pin was 386 ps at SS, against the 320 ps slew limit
  (``electrical`` failed on the clean run of 03:04 on 25 December), and the
  SRAMs led their feeders by only 21 to 26 ps at FF as the tree was built.
  With ICGx4 they lead by 36.3 to 51.5 ps at FF, and none of the 1,104 SRAM
  inputs ends on a hold buffer.
* The router's repair no longer buffers nets into and over the tiles and
  SRAMs against crosstalk (``tools/router_top.tcl``). After global routing it
  had inserted 7,194 buffers in 6,894 nets on this RTL, and now inserts 4.
  The slew and length repair took 2.49 mW of the release 1.0 top
  (``power.rst``).

============== =============== ========= ========== ==============================
stage          setup WNS       TNS       hold WNS   notes
============== =============== ========= ========== ==============================
clock tree     +1.3 ps         0         +10.0 ps   after repair, 2,995 hold buffers
global route   +19.3 ps        0         +10.4 ps   5,090 hold buffers
final          +25.2 ps        0         +10.5 ps   extracted
============== =============== ========= ========== ==============================

Hold buffers by class at the final layout are scan 224, collector 1,842 and
other 3,024 (release 1.0: 246, 1,651 and 3,487). The 94 gated branches lie
within 17.9 ps of one another at FF and 30.6 ps at SS. Clock arrivals from
the ``clk`` pin (``6_clock_top.rpt``):

====== ========= ========= ============================== ============
corner mean      spread    IN and OUT registers from mean limit
====== ========= ========= ============================== ============
SS     495.7 ps  54.1 ps   -27.9 to +25.1 ps              46.9 ps
FF     295.8 ps  27.5 ps   -10.3 to +11.9 ps              46.9 ps
====== ========= ========= ============================== ============

The own checks of the same ``make signoff`` on this layout: flat timing with
the tiles' netlists and parasitics gave +26.2 ps setup at SS and +10.7 ps
hold at FF in shift mode, and the run of hold in functional mode gave no
result within its 900 s while DRC draws and the tile's ``--release`` run
shared the machine (load about 21 on 15 cores). Run again alone on the same
build it passed (+9.4 ps, 7 minutes 16 seconds). The reset gate's bound
(+122.2 ps), control fanout (24 loads at most), SLVT share (0%), the scan
shift through all 17 chains and the floorplan and scan targets passed, and
each own check failed on its bad input. The equivalence tool's proof of the
31 register copies ended without an answer (``cloning.rst``).

Release 1.0 run
---------------

The top of release 1.0 is that of the clean ``make signoff`` of 16:12 on 24
December (commit ``9da30b0``).

::

  SIGNOFF PASS sfu_top: 29 passed; not applicable: frozen, antenna, rebuilt,
  faults, record
  figures: synth_cells=22572 die_area_um2=92160 core_area_um2=43484
  cell_area_um2=6084.7 wire_length_um=5.7974e+05 power_mw=129.16
  period_ns=0.938 setup_slack_ns=0.028472 hold_slack_ns=0.006998
  timed_endpoints=42138 exceptions=18 excepted_endpoints=4921

====================== ================ ==================
figure                 measured         limit
====================== ================ ==================
setup slack, SS        +28.5 ps         0
hold slack, FF         +7.0 ps          0 (func and shift)
clock latency, SS      487.6 ps         --
clock skew             56.5 ps          --
port-register skew     29.0 ps          46.9 ps
clock slew             33.0 ps          60 ps
power, stream, TT      129.2 mW         --
tiles and SRAMs        114.1 mW         --
static IR drop         0.68% VDD,       1.8% a rail
                       0.95% VSS
die area               92,160 um2       92,160 um2
DRC markers            0                0 beyond stock
mutants caught         30 of 30         85%
====================== ================ ==================

Power is taken over the sustained stream of the workload run (35,130 to
37,799 ns); each tile counts with the 7.177 mW of its own run, and each SRAM
with the 4 mW of the requirements, so the figure and the drop are estimates.
The drop is taken from 40 VDD and 36 VSS feed points on the M9 straps
(``signoff/sfu_top.sources.toml``). With the tile's 0.28% the worst rail sums
to 1.23% of the 2.5% budget. The DRC deck ran on 192 of the die's 960
windows; further draws are in ``drc_coverage.rst``.

Stages of the layout (flow reports, setup at SS and hold at FF on the flow's
parasitics, scan_en free):

============== =============== ========= ========== ==============================
stage          setup WNS       TNS       hold WNS   notes
============== =============== ========= ========== ==============================
clock tree     -8.5 ps         -15.9 ps  +9.3 ps    after repair, 3,124 hold buffers
global route   +9.0 ps         0         +8.4 ps    5,384 hold buffers
final          +22.6 ps        0         +8.9 ps    extracted; router 2,428
                                                    violations to 0
============== =============== ========= ========== ==============================

Global routing left 8 gcell edges over their adjusted capacity by 9 tracks
in all, each with free tracks left, and detailed routing ended with no
violation. Clock arrivals from the ``clk`` pin on the routed top
(``6_clock_top.rpt``):

====== ========= ========= ============================== ============
corner mean      spread    IN and OUT registers from mean limit
====== ========= ========= ============================== ============
SS     490.5 ps  55.6 ps   -21.1 to +27.3 ps              46.9 ps
FF     293.4 ps  34.7 ps   -9.7 to +17.5 ps               46.9 ps
====== ========= ========= ============================== ============

The 94 gated branches lie within 20.3 ps of one another at FF and 47.8 ps at
SS. The SRAM clocks lead their feeders by 23.0 to 43.3 ps at FF, and none of
the 1,104 SRAM inputs ends on a hold buffer. The own checks of the same
``make signoff`` pass on this layout: flat timing with the tiles' netlists and
parasitics (+21.8 ps setup at SS, +8.0 ps hold at FF in functional and shift
mode), the reset gate's bound (+54.8 ps), control fanout (8 loads at most),
SLVT share (0%), the scan shift through all 17 chains, the floorplan and scan
targets; and each failed on its bad input.

Earlier layouts
---------------

On 24 December the top's first whole sign-off of the frozen RTL ran on the
layout of 05:55, on the tile's routed views of 03:49 (``signoff run
signoff/sfu_top.toml --record``, 06:00, 92 minutes), and ended in SIGNOFF
PASS.

An earlier layout of the same RTL (03:55 on 24 December) passed slack,
crossings and ir but failed ``exceptions``: the two bounds on the reset gates
at the pins matched no path. The reset selection is now built of kit cells, so
the only path from ``rst_n`` to ``op_ready`` and ``res_valid`` runs through
the clear arc of the synchronizer's flops, which the timer searches only when
``sta_preset_clear_arcs_enabled`` is set. Unseen, that path had grown to
795 ps against the 518 ps that the bound leaves after the output delay. The
SDC now sets the variable in functional mode, the global-route stage sets it
again, and the rebuilt layout meets the bound with 94.6 ps in hand (``make
own-reset-gate``). With the variable set, synthesis maps the top differently
(22,588 cells instead of 22,733), and the layout of 05:55 is built from that
netlist. A layout of 05:17 on 24 December had kept the older netlist, because
the layout's rule did not see the synthesis as out of date, and was dropped.

Clock tree
----------

``clk`` runs unloaded from the west pin through five trunk buffers to the
band's centre, then through two levels of equal branches to one tap per slot.
Each tap drives its tile's clock pin and the slot's registers. The SRAM
clocks are taken from the tap ahead of the feeders' registers.

From the routed layout (``6_clock_top.rpt``):

====== ========= ========= ============================== ============
corner mean      spread    IN and OUT registers from mean limit
====== ========= ========= ============================== ============
SS     472.9 ps  43.8 ps   -11.1 to +19.8 ps              46.9 ps
FF     283.5 ps  30.7 ps   -8.1 to +13.6 ps               46.9 ps
====== ========= ========= ============================== ============

The SRAM clocks lead their feeders by 31.8 to 52.1 ps at FF, and none of the
1,104 SRAM inputs ends on a hold buffer (m4). Hold repair added 7,340 buffers
after the tree and 5,282 after global routing, 12,622 in all. Of the chains
that they form, about half end on scan inputs and half on data inputs, and
most of the latter start in the collector, whose gather, delay and OUT
registers hang on separately gated branches of the tree. No hold buffer lies
on a path into a tile. That count is the first figure to bring down, by
balancing the gated branches of the collector and by ordering the chains.

Stages
------

============== =============== ========= ========== ========================
stage          setup WNS (SS)  TNS       hold (FF)  notes
============== =============== ========= ========== ========================
clock tree     -18.1 ps        -36 ps    -9.9 ps    after repair
global route   +17.2 ps        0         +9.8 ps    overflow cleared
final          +20.9 ps        0         +8.1 ps    2,359 router violations
                                                    to 0
============== =============== ========= ========== ========================

Design area is 59,732 um2 of cells, tiles and SRAMs included.

Sign-off
--------

::

  PASS  crossings    11 of 11 items passed
  PASS  slack        42 of 42 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  ir           2 of 2 items passed
        note: static, with ideal supplies: VDD at the 40 points of
        power.sources; VSS at the 36 points of power.sources
  PASS  gatesim      22 of 22 items passed
  PASS  mutants      2 of 2 items passed
        note: survivor 31 (all): rtl/sfu_format.sv:47:
        u_tile_5.g_format[3].u_format.t6_magnitude[52] stuck at 0
  PASS  drc          3 of 3 items passed
        note: the deck ran on 192 of the die's 960 windows; --seed draws others
        note: 133948 markers lie in 17 rules that stock blocks break too, and are not judged
  SIGNOFF PASS sfu_top: 29 passed; not applicable: frozen, antenna, rebuilt,
  faults, record

====================== ============ ============
figure                 measured     limit
====================== ============ ============
setup slack, SS        +31.8 ps     0
hold slack, FF         +8.2 ps      0
port-register skew     23.2 ps      46.9 ps
static IR drop, VSS    1.28%        1.8%
static IR drop, VDD    1.07%        1.8%
power                  65.2 mW      --
DRC markers            0            0 beyond stock
====================== ============ ============

The IR drop is taken from feed points that stand for the SM grid's bumps, one
per rail every 50 um on the M9 straps. Fed over the full length of every
strap, as in the top's first sign-off, the same grid read 0.47%.

The surviving mutant holds bit 52 of an interpolation lane's magnitude at 0.
No input reaches that bit: each aligned product term of a lane is below
2^50.0004 (a 24-bit mantissa times at most 2^16 + 16, shifted by 10), the
constant term below 2^38, so the three-term sum stays below 2^52, and the
shared formatter takes at most 39 bits. It is listed as a test gap that no
test can close.

The DRC deck ran on 192 of the die's 960 windows, as the sign-off command
draws them; the other windows were not checked in this run. Not run here:
the top's sign-off with the tiles flat (the project's flat
timing covers that, ``make own-flat-timing``: +21.7 ps setup at SS, +8.1 ps
hold at FF, +10.1 ps hold in shift mode).

Power on the stream
-------------------

The limits take power from the workload's sustained stream alone
(``stream_start_ns`` to ``stream_end_ns``). With each tile counted at its own
stream power, 7.046 mW (``power.macro_mw.sfu_tile`` in a copy of
``signoff/sfu_top.toml`` that points at the tile's routed views), the top
draws 129.2 mW, against 65.2 mW over the whole run, and the grid of the
sign-off above dropped 1.75% on VSS and 1.62% on VDD against the top's 1.8%
(``build/signoff/sfu_top.stream2``).

The drop map of that run had a floor of 5 to 6 mV over the whole die, with
11 to 12 mV on VSS west of the first VSS bump (x = 48.3 um) and 9 to 11 mV on
VDD under the IN and OUT register rows (y below 20 um). Its current files
show the upper vias as no cause: each tile pin meets the M7 straps in 90
arrays of 28 V6 cuts a rail (about 0.03 mV at 10 mA), and the M7 to M8 and
M8 to M9 arrays hold 147 and 196 cuts. The grid was then rebuilt on the
placed database and solved with ``analyze_power_grid`` at the stream run's
instance powers, fed at the same bumps, with one group of layers made ideal
at a time. On that estimate (13.4 mV VDD, 12.4 mV VSS for the old grid) ideal M8 and M9 removed 5 mV, ideal M5 and M6 3 mV, ideal M7 with its
vias 2.5 mV and ideal V2 to V5 1 mV. The M8 and M9 mesh, at 2.7 ohm a square
for each rail, was the largest single part, and the rails with their M2 to
M5 stacks under the dense register rows the next.

The candidates were solved the same way on the global-route database, which
reads the old grid 0.3% above sign-off on VDD and 0.1% above on VSS.

============================================ ============ ============
grid, estimated at global route              VDD          VSS
============================================ ============ ============
old grid                                     1.93%        1.83%
M8 and M9 at 2.0 um, 6.0 um pitch            1.48%        1.55%
and M7 at 5.4 um pitch                       1.42%        1.48%
and M5 at 0.312 um                           1.17%        1.31%
M8, M9 as above, M5 at 0.12 um, 2.7 um pitch 0.80%        1.11%
============================================ ============ ============

The last grid was taken (``flow/sfu_top/pdn.tcl``, derived in the
specification's Power section). M7 stays at 10.8 um, since halving its pitch
gained 0.06% and M7 is the top routing layer. The feed points were written
again on the new M9 straps (``make feed-points``), with the same rule.

====================================== =================== ===================
figure                                 old grid            new grid
====================================== =================== ===================
power, stream                          129.2 mW            129.2 mW
static drop, VSS                       1.75% (12.3 mV)     1.00% (6.97 mV)
worst VSS point                        (13.9, 8.6)         (13.9, 8.6)
static drop, VDD                       1.62% (11.3 mV)     0.65% (4.57 mV)
worst VDD point                        (253.5, 8.9)        (313.6, 28.4)
edges over adjusted capacity, GRT      9                   3
global route setup (SS) / hold (FF)    +17.2 / +9.8 ps     +4.4 / +9.7 ps
final setup (SS) / hold (FF), flow     +20.9 / +8.1 ps     +11.1 / +7.9 ps
sign-off setup (SS) / hold (FF)        +31.8 / +8.2 ps     +20.3 / +7.9 ps
router violations                      0                   0
hold buffers                           12,622              11,807
====================================== =================== ===================

The new grid's figures are from ``make finish-top`` on the tile's routed
views and from ``signoff run ... --only power,ir --out build/signoff/top_ir``
on that layout::

  PASS  power        4 of 4 items passed, 324 s
  PASS  ir           2 of 2 items passed, 722 s
        note: static, with ideal supplies: VDD at the 40 points of
        power.sources; VSS at the 36 points of power.sources

and ``--only slack,electrical,grid,routing --out build/signoff/top_timing``::

  PASS  grid         7 of 7 items passed, 293 s
  PASS  electrical   13 of 13 items passed, 542 s
  PASS  slack        42 of 42 items passed, 543 s
  PASS  routing      6 of 6 items passed, 883 s
  figures: setup_slack_ns=0.020261 hold_slack_ns=0.007909

The old grid's sign-off slack is that of the whole run above. Not run on the
new layout: drc, lvs, antenna and the other checks of a whole run. The wider
M8 and M9 straps stand at the deck's maximum width of 2 um and its 1 um
spacing of wide metal, which only the drc check would confirm.

Every global-route edge over its adjusted capacity still has free tracks,
and none is short of tracks. VSS still peaks along the west edge, 47 um from
its first bump. The old grid's global-route figures are from the same flow on
the same netlist.

Hold buffers
------------

Every figure here comes from runs on the tile's routed views of 03:49 on
24 December, taken read-only. The baseline is the unchanged scripts taken to
global route (``build/flow_top_base``). The clock report of each stage now
counts the hold buffers by the flops that their chains reach, through at most
three cells of logic: a scan input (scan), a collector register (collector) or
anything else (other).

The baseline's 12,622 buffers did not split as first thought. The largest
class is the operand inputs into the feeders' IN registers (7,223 buffers on
about 1,100 ends). Their input delay is taken at the mean arrival through a
register of another slot, so the port path has no common clock path and
carries the early and late derates over the whole tree. Each end then needs
about 60 ps at FF, some five buffers. Scan held 3,353 and the collector
1,392.

Three changes were made after the tree is built (``post_cts.tcl``):

* ``clock_balance.tcl`` moves every clock gate to the net of its slot's tree
  that brings its registers nearest to the tile's register arrival, which is
  the tap's arrival at the tile pin plus the insertion delay read from the
  tile's Liberty view. Delay buffers at the gate's clock pin make up a
  remainder (17 in all). The arrival is taken at the gate's registers, so the
  gate's own delay counts.
* ``scan_order.tcl`` links each chain again, with the same flops, ports and
  count, leaf group by leaf group in falling order of FF arrival (groups
  within 4 ps taken west to east), and along the rows within a group.
* Hold repair after the tree may use the kit's HB delay cells. Repair after
  global routing still uses buffers alone.

========================================== ========= ========= =========== ============
hold buffers at global route               scan      collector other       all
========================================== ========= ========= =========== ============
baseline                                   3,353     1,392     7,877       12,622
balance and chain order                    222       1,531     6,585       8,338
and delay cells (final)                    221       1,626     3,801       5,648
release, clean run of 16:12 on 24 December 246       1,651     3,487       5,384
========================================== ========= ========= =========== ============

The last row is the release layout (cloned steering registers, the scan
copies' fix and the tiles' release views), of which 3,124 were added after the
tree and 2,260 after global routing. Its worst hold ends at FF, scan_en free,
on the routed layout's extracted parasitics are +10.2 ps (scan,
``u_feeder_6.interp_q[117]/SI``), +13.5 ps (collector,
``u_collector.gen_slot[2].delay_second_q[5]/D``) and +11.7 ps (other,
``u_feeder_0.interp_q[38]/D``); the operand ends into the IN registers lie
just above, from +12.6 ps (``u_feeder_6.in_data_q[124]/D``).

The tree stage found 4,058 hold ends before repair on the baseline and 1,816
on the final scripts. The final layout's worst hold ends at FF, scan_en free,
are +10.3 ps (scan, ``u_issue.gen_stage[0].mask_q[0]``), +9.7 ps (collector,
``u_collector.gen_slot[0].delay_second_q[21]``) and +11.2 ps (other,
``u_feeder_1.in_data_q[118]``).

Spread of the mean arrival over the 94 gated branches:

=================== ============ ============
layout              FF           SS
=================== ============ ============
baseline, tree      23.5 ps      26.0 ps
baseline, routes    36.3 ps      45.3 ps
final, tree         19.5 ps      34.7 ps
final, routes       24.3 ps      40.4 ps
final, extracted    19.5 ps      33.7 ps
=================== ============ ============

The balance is made at FF and holds the branches within 16 ps there. At SS
the spread is wider than on the baseline, because the nets that the gates
were moved to differ in wire more than in buffers.

The final layout (``build/flow_top``, ``make finish-top``) meets setup with
+21.7 ps at SS and hold with +9.7 ps at FF in the flow's extracted report.
At global route it read -45.5 ps of setup on the read-back path into
``u_reg_if.u_core_side.read_word_q``, whose launch clock is 95 ps later than
its capture clock. The first congestion report of global routing shows
overflow on 8 gcell edges (20 on the baseline).

Checks on the final layout, with the tile's views and layout of 03:49 on
24 December (``signoff run`` on a copy of ``signoff/sfu_top.toml`` that points
there, ``--only slack,electrical,clocks``, folder
``build/signoff/top_slack``):

::

  PASS  electrical   13 of 13 items passed
  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  figures: period_ns=0.938 setup_slack_ns=0.030602 hold_slack_ns=0.009167

Setup slack is +30.6 ps, and hold slack is +9.2 ps at FF in both func and
shift mode. The other checks of a whole run were not run on this layout. The own
checks on the same layout, with the tile's netlist and parasitics extracted
from its routed DEF, pass: ``make own-flat-timing`` gives +21.7 ps setup at SS,
+9.1 ps hold at FF in func mode and +10.9 ps in shift mode, and
``make own-clock-slew-top-func own-clock-slew-top-shift`` pass (the SDC sets no
clock-path slew limit). ``make scan-shift-top`` returns the patterns of all 17
chains. The router left 0 violations.

Third attempt: IN registers clocked earlier
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each operand bit needs about 60 ps of delay at FF between its port and its IN
register: the input delay counts from a register of another slot, so the
clock paths share nothing and carry 5% early and 5% late derate over about
300 ps each, plus 8 ps of uncertainty, the register's hold time and the IN
register's own lateness against the mean. The third attempt aimed the IN and
interpolation gates of every feeder 20 ps earlier at FF than the tile's
register arrival (the interpolation register copies the IN register
directly, so it moves with it), on the placement of the clean run of 15:31 on
24 December (commit ``d331548``), taken to global route with 4 threads:

=========================== ============ ============= ============ ============ =========== =========
layout at global route      hold buffers scan, coll.,  port regs    port regs    setup WNS   hold WNS
                                         other         at SS, early at SS, late  (SS)        (FF)
=========================== ============ ============= ============ ============ =========== =========
gates at the tile's arrival 5,553        239, 1,655,   -22.9 ps     +47.9 ps     -16.2 ps    +2.2 ps
                                         3,659
IN and interpolation gates  4,662        226, 1,598,   -70.3 ps     +39.3 ps     -38.1 ps    +10.2 ps
20 ps earlier at FF                      2,838
=========================== ============ ============= ============ ============ =========== =========

Port registers are read from the mean arrival, against a limit of 46.9 ps.
The first row is the clean run of 15:31 on 24 December; both rows are read at
global route, before the extracted parasitics, which bring the first row's
late port registers to +29.3 ps.

It took 891 buffers off, but the IN registers then lie 70.3 ps ahead of the
mean at SS, where the limit is 46.9 ps: a shift chosen at FF grows by the
tree's SS to FF ratio, about 1.65. The largest shift that the limit leaves at
SS, some 10 ps at FF, would take off about a third of a buffer an end. The
attempt was not kept.

Repair after global routing does not over-repair. The hold slack of every
register input at FF, read on the clean run's global-route database with
global-route parasitics and on its final database with the extracted SPEF,
differs by a median of +0.2 ps (5th percentile -0.8 ps, worst -6.2 ps) on the
8,998 inputs under 20 ps at global route. The buffers that global routing
adds (2,431 after 3,122 at the tree) mend misses that the tree stage's
placement estimate did not see, and are needed at the 10 ps margin.

Not tried: an input delay for each slot's operand bits that counts from a
register of the same slot, which would give the port path about 185 ps of
common clock path; the sign-off command's helper names one register near the
mean for the whole clock.

Not reached: the aim of 3,000 hold buffers, after three attempts (the
balance and chain order, the delay cells, the earlier IN registers). The
release layout keeps 5,384: the operand inputs and other data ends 3,487,
and the collector's direct paths between separately gated branches 1,651,
since their clock paths part at the tap and carry the derates from there.
Repair after global routing was tried with the delay cells as well and gave
the same layout. Hold is met at FF in both modes with the buffers in place.
