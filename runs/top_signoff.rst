Top back end and sign-off
=========================

The top was synthesized from the frozen RTL and taken through floorplan,
placement, clock tree, routing, fill and GDS (``make place-top cts-top
grt-top route-top finish-top``, 4 threads, about 6 minutes from floorplan to
GDS), on the tile's routed views. ``signoff run signoff/sfu_top.toml --record``
then ran whole, beside the tile's own whole run, which ended in SIGNOFF PASS.
When this record was written the top's run had passed or failed every check
but ``drc``, ``mutants``, ``levels``, ``goals`` and ``record``, which were
still running. The earlier whole run of the top, on the layout from before the
reset fixes, passed ``drc`` (no marker beyond a stock block's) and
``mutants``, and drew 65.2 mW and 0.47% of static drop.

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
SS     482.9 ps  41.4 ps   -12.7 to +18.6 ps              46.9 ps
FF     287.9 ps  33.5 ps   -9.7 to +19.5 ps               46.9 ps
====== ========= ========= ============================== ============

The SRAM clocks lead their feeders by 18 to 49 ps at FF, and none of the 1,104
SRAM inputs ends on a hold buffer (m4). Hold repair added 7,222 buffers after
the tree and 11,850 in all after global routing, most of them on paths from
the band's registers into the tiles, whose flops are clocked about 75 ps
earlier than the band's (the tiles' clock pins at 151 to 164 ps and their own
insertion on top). That count is the first figure to bring down by balancing
the taps against the tiles' insertion delay.

Stages
------

============== =============== ========= ========== ========================
stage          setup WNS (SS)  TNS       hold (FF)  notes
============== =============== ========= ========== ========================
clock tree     -66.8 ps        -1,162 ps -0.5 ps    after repair
global route   -136.4 ps       -3,260 ps +9.9 ps    overflow cleared
final          -46.8 ps        -690 ps   +5.5 ps    no router violation
============== =============== ========= ========== ========================

Design area is 59,769 um2 at 66% of the core, of which the tiles take 41,640
um2 and the SRAMs 11,007 um2.

Sign-off
--------

::

  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  routing      6 of 6 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  clocks       16 of 16 items passed
  PASS  ir           2 of 2 items passed
  FAIL  crossings    8 of 10 items passed
  FAIL  slack        41 of 42 items passed
        fail setup/func/SS: -0.045181 ns (at least 0), op_valid to
        u_feeder_0.u_in_gate.u_icg/ENA; 23 of 19849 endpoints miss,
        by 0.5531 ns in all

The one timing miss is the path that the design review budgeted (m2):
``op_valid`` from its pin at the east end to the enables of the IN clock
gates, the westmost worst. After the tree the gate's clock arrives before
the registers' clocks, so the enable has less than the planned 300 ps. The
fix is in the RTL: let the per-slot ready copy alone open the IN gates and
qualify the warp by ``op_valid`` in the issue logic, which takes the pin off
the gates' enables.

The crossing check found two items. The register reset's asynchronous output,
which now drops the command request (D4), reached the request synchronizer
without an entry, and is listed since this run. The second stays open:
synthesis maps the reset synchronizer's test-mode multiplexer into an OA222
whose consensus term keeps a structural path from ``rst_n`` to the
synchronous resets with ``test_mode`` at 0, so the check sees the raw reset
reach 155 registers and the tiles' reset pins. A multiplexer cell
instantiated in ``sfu_reset_sync``, or release flops on the scan chains in
place of the bypass, removes it.

The earlier run on the RTL before the two reset fixes (D4, D5) failed ``rtl``
and the ``rst_n`` sweep of ``gatesim`` on those two registers, and failed
rst_n to ``res_valid`` by 450 ps because the reset's input delay counted from
the mean clock arrival. All three pass on this layout.
