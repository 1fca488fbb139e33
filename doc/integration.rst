Vejle-SFU integration
=====================

``sfu_top`` is a hard block of 480 by 192 um with one supply (VDD, VSS), two
clocks (``clk`` at 938 ps, ``reg_clk`` at 5 ns) and 2,250 signal pins on its
south and west edges. It contains the eight ``sfu_tile`` blocks and eight
``fakeram_256x128`` table SRAMs, and its GDS holds the tiles' layouts. Ports
and registers are specified in the Vejle-SFU interface, function and
floorplan in the Vejle-SFU specification.

Figures below come from release 1.4: the layouts of the clean ``make
signoff`` of 12:24 on 26 December (commit ``fc4ee75``), which rebuilt both
grades' tiles and tops and laid the ECOs into the tops, and their sign-off
runs (``runs/release_1.4.rst``). Where a figure comes from an earlier run,
the text names it (``runs/release_1.2.rst``, ``runs/top_signoff.rst``,
``runs/tile_signoff.rst``).

Hand-off files
--------------

``make handoff`` writes the files below into ``build/handoff/sfu_top/`` and
``build/handoff/sfu_tile/`` from the routed databases, after ``make
signoff``, and those of the 1,200 MHz grade into ``sfu_top_1200/`` and
``sfu_tile_1200/`` beside them. ``build/handoff/manifest.txt`` lists each file with its size and
SHA-256, the databases with their times, and the commit of the checkout.
Every SDC is read back in OpenSTA onto the netlist and both SPEF files before
the manifest is written (``make check-handoff``). On the build of release
1.2's run, once the ECO's final constraints file was copied for it
(``267abec``), the whole target took 7 minutes 41 seconds, its manifest
listed 21 files, and every read-back passed (``runs/release_1.2.rst``). On
the build of release 1.3's run it took 13 minutes 30 seconds beside two
sign-off runs and three DRC draws, its manifest listed 42 files in the four
folders and named checkout ``361a93a``, and all eight read-backs passed
(``runs/release_1.3.rst``). On the build of release 1.4's run it took 3
minutes 11 seconds, with the ECO tops in place of the tops before, listed 42
files and named checkout ``4324842``, and all eight read-backs passed
(``runs/release_1.4.rst``).

============================== ============================================================
file                           contents
============================== ============================================================
``sfu_top.gds``                the layout with the tiles merged in, and the SRAMs as empty cells
``sfu_top.lef``                abstract: outline, pins, M9 supply pins, obstructions
``sfu_top_slow.lib``           timing view at SS, with ``_typical`` (TT) and ``_fast`` (FF)
``sfu_top.v``                  routed netlist without fill, tap and other physical cells
``sfu_top_slow.spef``          parasitics for SS, with ``_fast`` for FF
``sfu_top_func.sdc``           constraints of functional mode, with ``_shift`` for scan shift
``sfu_top_pin_order.csv``      every pin in edge order with its layer and centre
============================== ============================================================

The tile's folder holds the same set without the pin-order file. The kit has
no SRAM layout, so the SRAM cells of the GDS are empty, and the SRAM layout
is to be supplied at chip assembly. The kit's extraction rules have a single
process corner, so the SS and FF SPEF files are equal and the corners differ
only in their cell libraries.

Release 1.2
-----------

Release 1.2 changes one result. The sine (``op_code`` 4) of -0 and of every
negative denormal returns -0 (0x80000000), where release 1.1 returned +0. The
sine of +0, the cosine of either zero, inactive lanes and interpolation are
unchanged. The rule is given in the Vejle-SFU specification (Argument
decoding) and the result at the ports in the Vejle-SFU interface (Where
requests meet).

The change is an ECO on the routed top of release 1.1. It adds three gates to
the argument decode of each of the eight feeders, places them in free sites
beside their feeder without moving any cell, and routes again only the nets
that it touches. The tiles and their files are those of release 1.1. For the
top, the following holds:

* the LEF keeps its pins and outline, and the pin-order file is unchanged;
* the Liberty views keep their pins and arcs, and the SDC its port budgets;
* the power grid and its M9 supply pins are unchanged;
* the GDS, the Liberty views, the routed netlist and both SPEF files are
  written anew from the ECO's layout, which ``make handoff`` takes in place of
  release 1.1's.

The ECO adds cells, so it changes the base layers as well as the metal. The
base of release 1.1 holds no spare cells, and a metal-only version of the
change would need spare cells placed in the base. The ECO's top is signed off
at a level of its own (``signoff/sfu_top_eco.toml``) against the synthesis of
the patched RTL, with a check that the ports, pins, pin order, outline, clock
tree and placement of release 1.1 are kept. In the release 1.2 run
(``runs/release_1.2.rst``) it kept setup at +33.0 ps (+34.9 ps before the
ECO) and hold at +10.1 ps, took 111.5 mW on the stream and dropped 0.56% on
VDD and 0.88% on VSS.

Release 1.4
-----------

Release 1.4 changes the register port across a register-domain reset, as
the Vejle-SFU interface gives under Where requests meet and Loading the
table. Nothing changes while ``reg_rst_n`` stays high.

The change is an ECO of eight gates in the register side, laid into the
routed top of each grade: release 1.2's ECO top in the base grade and release
1.3's top in the 1,200 MHz grade. The gates sit in free sites beside the
register side, no cell moves, and only the nets that they touch are routed
again. The tiles, the pins, the outline, the power grid and the clock tree do
not change, and the GDS, the Liberty views, the netlist and the SPEF files of
both tops are written anew from the ECO layouts. Each ECO top is signed off
against the synthesis of the RTL with both patches, with a check that the
ports, pins, pin order, outline, clock tree and placement of its start layout
are kept. In release 1.4's run the setup and hold slack, the stream power and
the IR drop of both tops equal those of release 1.3 (table below). The
constraints bound the new paths from ``reg_rst_n`` into the register side by
the same 5 ns as its other paths, so the SDC's timing of the register port
does not change.

Speed grade 1,200 MHz
---------------------

The 1,200 MHz grade (``clk`` at 833 ps) is a second hard block with the same
footprint: the outline of 480 by 192 um, the pins, their layers, order and
positions, the supply pins and the clocks, resets, modes and scan chains of
the base grade. Its function is that of the base grade. It is handed off as
``build/handoff/sfu_top_1200/`` and ``build/handoff/sfu_tile_1200/``, with the
same set of files as the base grade's folders, and the same manifest lists
both grades.

The port delays are those of the base grade in ps (375 ps in, 420 ps out,
2.5 ns on the register port), so the SM's own budgets do not change, and only
the period does. Its views and SDC files are written at 833 ps. What differs
for the integrator:

================================ ============== ==============
figure                           base grade     1,200 MHz
================================ ============== ==============
``clk`` period                   938 ps         833 ps
top setup slack at SS            +33.0 ps       +33.3 ps
top hold slack at FF             +10.1 ps       +8.4 ps
IN and OUT register skew at SS   27.1 ps        26.2 ps
stream power at TT               111.49 mW      121.51 mW
leakage at TT                    1.06 mW        1.07 mW
static IR drop, worst rail       0.88%          0.88%
SLVT share, top / tile           0% / 0%        11.5% / 7.6%
================================ ============== ==============

The figures are those of the ECO tops, and both columns come from release
1.4's clean ``make signoff`` of 12:24 on 26 December (commit ``fc4ee75``,
``runs/release_1.4.rst``), which repeated release 1.3's figures. The grade's SLVT cells come from the layout's
timing repair. Clock buffers and hold buffers are LVT or RVT in both grades,
29 of the grade top's 8,351 flops are SLVT (``runs/grade_1200.rst``), and no
SLVT cell has less than 15 ps of hold slack at FF. The stream power is taken
at TT, where leakage is small. At SS the leakage of the SLVT cells grows
several times over, which these figures leave out.

Outline and abutment
--------------------

The outline is 480 um wide and 192 um high, origin at the south-west corner,
and the views describe it in orientation R0 with the long side south. The
core rows keep 1.08 um from every edge. The eight tiles (54 by 96.39 um) stand
along the north edge on a 59.904 um pitch, tile t over lanes 4t to 4t+3 from
west to east, and the band below them holds the issue logic, the SRAMs and
the registers at the pins.

The north and east edges carry no pins, because the texture unit and L1 abut
there. The abstract obstructs M1 to M9 over the whole outline, so no SM
wiring crosses the block and the SM grid meets it only at its M9 supply pins.
DRC was run on the block alone, so spacing across an abutted edge has not
been checked.

Inside the block the following keep-outs were used. They matter only for a
change to the layout.

================================= ===================================================
object                            keep-out
================================= ===================================================
tiles                             no halo, and rows end 2 um below the tile row
table SRAMs                       2 um around each, for rows and for the power grid
clock branch points and taps      soft placement blockages, 3 um wide and 4 rows high
================================= ===================================================

Pins
----

Each pin is a rectangle of its layer's minimum width, twelve widths long,
touching the edge, and centred on a routing track.

====== ====== ====== =========================================================================
edge   layers pins   order
====== ====== ====== =========================================================================
south  M5, M7 2,135  x = 1.98 to 478.00 um, layers alternating. Lane 0 at the west end, each
                     lane's 32 ``op_data`` bits followed by its 32 ``res_data`` bits, then
                     ``op_mask``/``res_mask`` and ``op_tag``/``res_tag`` bit by bit,
                     ``op_code``, ``op_valid``, ``op_ready`` and ``res_valid`` at the east end
west   M4, M6 115    y = 3.08 to 45.52 um: ``scan_en``, ``test_mode``, ``scan_in``/``scan_out``
                     bit by bit, ``rst_n``. ``clk`` alone at y = 47.50 um on M6. y = 49.55 to
                     92.24 um: ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``,
                     ``reg_ack``, ``reg_addr``, ``reg_wdata``/``reg_rdata`` bit by bit
north  --     0      texture unit abuts
east   --     0      L1 abuts
====== ====== ====== =========================================================================

``sfu_top_pin_order.csv`` has the columns ``order``, ``port``, ``edge``,
``layer``, ``x_um`` and ``y_um`` (the pin's centre). The floorplan step writes
it from the placed pins (``flow/sfu_top/pins.tcl``), so it matches the
LEF of the same run.

Clocks
------

================ ====== ======== ============= ==================================================
port             layer  period   pin           sinks
================ ====== ======== ============= ==================================================
``clk``          M6     938 ps   west, y 47.50 8,108 registers in the band (release 1.0's count),
                                               eight tile clock pins, eight SRAM clock gates
``reg_clk``      M6     5 ns     west, y 49.55 the register port and register file
================ ====== ======== ============= ==================================================

``clk`` runs unloaded from its pin to the centre of the band and through a
balanced tree to one tap per slot. The SM's tree should deliver ``clk`` to
the pin earlier, by the insertion delay below, than to its own registers that
exchange data with the block. Arrivals from the ``clk`` pin on the routed top
(``6_clock_top.rpt``, written by ``make finish-top``, extracted parasitics)
are given with the run that measured them. Release 1.1 is the clean ``make
signoff`` of 04:15 on 25 December (commit ``d25f4d3``). Release 1.2's run
rebuilt that top with the same final DEF, and the ECO keeps its clock tree,
which the ECO's ``frozen`` check holds. Release 1.0 is the clean ``make
signoff`` of 16:12 on 24 December (commit ``9da30b0``), the last run that
recorded the tile and SRAM clock pins.

=================================== ============== ============== ===========
sink                                SS             FF             run
=================================== ============== ============== ===========
top registers, mean                 495.7 ps       295.8 ps       release 1.1
top registers, spread               54.1 ps        27.5 ps        release 1.1
IN and OUT registers from the mean  -27.9/+25.1 ps -10.3/+11.9 ps release 1.1
tile clock pins                     263.3-266.0 ps 163.8-165.8 ps release 1.0
SRAM clock pins                     415.3-454.8 ps 248.4-269.5 ps release 1.0
=================================== ============== ============== ===========

Since release 1.1 each SRAM's clock passes a clock gate that hangs on its
slot's tap, so the SRAM row is that of release 1.0's tree. In release 1.1's
run the SRAM clocks led their feeders by 36.3 to 51.5 ps at FF. Release 1.2's
sign-off measured 26.6 ps of port-register skew at SS, against a limit of 46.9
ps.

The tree is balanced against the tiles' own insertion delay. In release 1.0's
tree the tile clock pins were reached about 225 ps (SS) and 128 ps (FF) ahead
of the top's registers, and ``reg_clk`` reached its registers 61.8 to
124.6 ps after its pin, early to late over the corners (same report).

Port timing
-----------

The port budgets of the SDC count from the mean ``clk`` or ``reg_clk``
arrival at the block's registers, in both modes. Inputs are driven by
``BUFx2_ASAP7_75t_R`` and outputs see 4 fF.

=============================================================== =========== ========= ====== ===
ports                                                           clock       direction max    min
=============================================================== =========== ========= ====== ===
``op_valid``, ``op_code``, ``op_tag``, ``op_mask``, ``op_data`` ``clk``     input     375 ps 0
``op_ready`` and every ``res_*`` port                           ``clk``     output    420 ps 0
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``            ``reg_clk`` input     2.5 ns 0
``reg_ack``, ``reg_rdata``                                      ``reg_clk`` output    2.5 ns 0
``scan_in[15:0]``, ``scan_out[15:0]``                           ``clk``     both      2 ns   0
``scan_in[16]``, ``scan_out[16]``                               ``reg_clk`` both      2 ns   0
=============================================================== =========== ========= ====== ===

``rst_n`` and ``reg_rst_n`` are bounded to one period of their clock from the
clock's source (10 ns in shift mode) and have no hold check. In functional
mode ``rst_n`` must also reach ``op_ready`` and ``res_valid``, and
``reg_rst_n`` reach ``reg_ack``, within one period, output delay included.
These two bounds run through the clear arcs of the reset synchronizers'
flops. The functional SDC sets OpenSTA's ``sta_preset_clear_arcs_enabled`` for
them. A timer that does not search clear arcs finds no path there and leaves
the two bounds unchecked.

The hand-off SDC files are plain SDC, written by the timer after the project's
constraints were read against the routed layout with both corners loaded. Each
port delay names the register nearest the mean arrival as its reference pin,
and the file states its units (ps and fF). Functional mode holds ``scan_en``
and ``test_mode`` at 0. Shift mode holds both at 1 and runs both clocks at
10 ns.

Timing views
------------

Each Liberty view is written from the routed layout and its SPEF in a session
of its own corner, because with several corners loaded every view took the
slow clock-to-output. The views are written without the SDC's port driver,
and with ``scan_en`` and ``test_mode`` free, so they hold the arcs of both
modes.

The view writer leaves out every SDC exception with ``-to`` or ``-through``.
In the top these are the two reset-gate bounds, the false paths to
``scan_out`` in functional mode, and the bounds and hold false paths between
``clk`` and ``reg_clk``. The views therefore time those paths tighter than
sign-off does. Timing the SM against the netlist, SPEF and SDC gives the
layout's own figures.

Crosstalk
---------

Sign-off includes no crosstalk analysis. Since release 1.1 the top also
carries no crosstalk buffering, because the router's crosstalk cures are
turned off at the top. The SM's own noise analysis must therefore cover the
band's buses (the nets between the feeders, the SRAMs and the tiles).

Power
-----

The block has one supply. Its supply pins are the M9 straps, which the SM
grid lands on. The grid below them, as built by ``flow/sfu_top/pdn.tcl``:

====== =============== ======== ========== =========================================
layer  direction       width    pitch      rails
====== =============== ======== ========== =========================================
M9     north-south     2.0 um   6.0 um     79 a rail, the block's pins; VSS centres
                                           from x = 5.08 um, VDD centres from 8.08 um
M8     east-west       2.0 um   6.0 um     32 VSS from y = 3.08 um, 31 VDD from 6.08 um,
                                           not pins
M7     north-south     0.544 um 10.8 um    joins M8 to the band's M5 and M6 and to the
                                           tiles' M6 supply pins
M6     east-west       0.288 um 5.4 um     over the band
M5     north-south     0.12 um  2.7 um     over the band, down to the M1 and M2 rails
====== =============== ======== ========== =========================================

Pitches are those of one rail. The static IR drop of the top is signed off at
1.8% a rail, with the tile's 0.7% on top of it, against 2.5% a rail in all. It
is taken from feed points that stand for the SM grid's bumps: one a rail every
50 um along the M9 straps, in rows 50 um apart, the two rails offset by 25 um
(40 VDD and 36 VSS points, ``signoff/sfu_top.sources.toml``). In release 1.2's
run (``runs/release_1.2.rst``) the ECO's top drew 111.49 mW at TT over the
sustained stream of the patched workload run, about 159 mA at the 0.7 V
supply. The static drop read 0.56% on VDD and 0.88% on VSS, and 0.26% and
0.29% inside a tile. That run gives no split by part. In release 1.1's run
(``runs/release_1.1.rst``) the block drew 111.5 mW, of which the eight tiles
(5.53 mW each, from the tile's own run) and the eight SRAMs (the requirements'
4 mW each, with the kit model's clock energy on top, 2.7 mW each as gated)
took 97.7 mW. Release 1.0 drew 129.2 mW. A sparser bump grid than the one
assumed needs the drop analysed again. These figures, like every power figure
of the block, are estimates (see below).

Resets and start-up
-------------------

Both resets are active low, asserted asynchronously and released through
their domain's synchronizer. They may be asserted and released in either
order, and each acts as it does alone.

============= ======================================= ==========================================
reset         minimum length                          effect
============= ======================================= ==========================================
``rst_n``     2 ``clk`` cycles                        drops every warp in flight, holds
                                                      ``op_ready`` and ``res_valid`` low from
                                                      assertion, clears the enable bit
``reg_rst_n`` 4 ``reg_clk`` cycles and at least 12    drops the request to the core, clears the
              ``clk`` cycles                          acknowledge, STATUS bit 1 and the write flags
============= ======================================= ==========================================

Neither reset clears the table SRAMs. After power-up the tables hold no
defined contents, and the block accepts no warp until software has loaded
them and set the enable bit, as the Vejle-SFU interface gives under Loading
the table. After a core reset alone the table is kept but the enable bit is
cleared, so only the CONTROL write is needed. In ``shift`` mode ``test_mode`` passes both reset pins
straight through their synchronizers.

Estimates from the typical-only SRAM model
------------------------------------------

``fakeram_256x128`` has a typical view only. It is used at SS and FF with a
derate of 0.90 early and 1.10 late on its cells, and at 4 mW of power with
the kit model's clock-pin energy on top. The
following figures rest on it and are estimates:

* the SRAM's 218 ps read access, which the tile's ``coef_data`` budget of
  350 ps is built on, and every path into and out of the SRAMs at SS and FF,
* the SRAM's 50 ps input hold at FF, which the SRAM clocks' lead of 36.3 to
  51.5 ps over their feeders (release 1.1's run) and the hold repair on their
  inputs cover,
* the SRAM paths inside the top's three Liberty views,
* the top's power, the stream current above and the IR drop.
