ECO: the sine of -0
===================

Release 1.2 returns -0 for the sine of -0 and of every negative operand with
a zero exponent field, which release 1.1 returned as +0. The change was made
as an ECO on release 1.1's routed top. The RTL, model, vectors and testbench
of release 1.1 stay in the checkout, and ``eco/sine_negative_zero.patch``
holds the change to them. ``make eco-top`` applies the patch to a copy
(``build/eco/src``), synthesizes the patched top as the equivalence
reference, and runs ``flow/sfu_top/eco.tcl`` on a copy of the base's
``6_final.odb``. The ECO is signed off at its own level,
``signoff/sfu_top_eco.toml``.

The figures below are from the development run on the layout of release 1.1
(25 December, ECO at 09:43, sign-off from 09:44 to 10:44 at 8 threads beside
the own checks) unless another run is named. The clean ``make signoff`` of
release 1.2 (10:49) rebuilt the same base and the same ECO, with final DEFs
that differ only in their date lines, and gave the same sign-off figures
(``release_1.2.rst``).

The patch
---------

The decode change is one term, ``sine_negative_zero = sine & ~cosine &
is_zero & sign``, ORed into the lane's class bit 0 (class zero) and its sign
bit. Every other field of such a lane is zero already (R = 0, so dx, K and
the set index's low bit are 0), so only those two bits change. The table read
of the lane stays at word 0xE0 as in release 1.1, since a zero lane does not
use the word and a changed address would have added gates on the SRAM's
address pins.

The model gives the same rule, and the case generator adds fixed warps to
``warps_special.hex`` (9 lines) and ``warps_mixed.hex`` (13 lines): sine and
cosine of +0, -0, positive and negative denormals in every tile and quarter,
under full and half masks, sines whose F is 0 for other negative arguments,
and interpolation quads of signed zeros beside them. 56 lanes of 37 existing
lines of ``warps_special.hex`` change from 0x00000000 to 0x80000000, all of
them active sine lanes with s = 1 and E = 0. The testbench reads its vectors
from the folder that ``+cases`` names, since the simulator runs in the
project's root and the patched vectors lie in the copy.

The patched testbench was run through the sign-off command's bench check
(``--only design,bench``) on both RTLs:

================================== =========================== ======
RTL                                bench                       time
================================== =========================== ======
release 1.1                        FAIL, 11 of 15 runs pass    89 s
release 1.2 (patched)              PASS, 15 of 15              80 s
================================== =========================== ======

On release 1.1's RTL the workload, both class runs and the directed run fail
(3, 46, 44 and 80 errors), each on a sine lane that returned 0x00000000 where
0x80000000 was expected, for example::

  ERROR 37801.869 ns: warp accepted at cycle 40287 (warps_mixed.hex line 301,
  code 4, table.hex): lane 1 is 00000000, expected 80000000

Netlist difference
------------------

``make eco-difference`` proves the base's synthesis against the patched RTL.
The proof ends NOT-EQUIVALENT, and the 16 points that differ are exactly the
next states of ``lane_q[28]`` (sign) and ``lane_q[29]`` (class bit 0) of the
eight feeders. The step fails on any other register. The patched synthesis
has 22,645 cells against the base's 22,603, because the synthesis restructures
the decode around the new term, so its netlist was not copied into the
layout.

The change in the layout
------------------------

``flow/sfu_top/eco_nets.py`` finds, in each feeder of the base's routed
netlist, the nets that carry the term's four literals, by simulating 2,048
random samples from the registers (operand bits sparse in half of them, so
that zero exponents are common) and matching each net's values. Every
literal was found in its own polarity in all eight feeders, so each feeder
takes an AND4 of the four nets and an OR2 in front of each of the two lane
registers' D pins, 24 LVT cells in all. The script simulates the new cells on
the same samples and stops unless each new D equals the old one ORed with the
term.

``eco.tcl`` then takes the fill out, locks every placed cell, places each new
cell at the mean place of the cells that it joins and legalizes only the new
cells (largest displacement 1.2 um), destroys the wires of the 72 nets whose
pins changed, routes them incrementally and in detail (5 spacing violations,
none after three passes), checks antennas (none), fills again (105,596 fill
cells) and writes ``6_1_fill.odb``. The stock flow's final report and GDS
merge follow. The script repairs timing only if the estimate after global
routing misses, which it did not.

========================================== ============== ==============
slack, ps                                  release 1.1    ECO
========================================== ============== ==============
setup at SS, sign-off                      +34.9          +33.0
hold at FF, sign-off                       +10.1          +10.1
setup through the decode nets, estimate    +38.6          +13.4
flat setup at SS, func                     +26.2          +25.3
flat hold at FF, func                      +9.4           +9.4
========================================== ============== ==============

The estimate row is the ECO script's, after global routing, on the worst path
through the literal nets before the change and through the new cells after
it (both end at ``u_feeder_6.lane_q[28]``). The OR2 adds about 25 ps to the
sign's path, which still meets timing with margin at sign-off.

The sign-off command's ``frozen`` check holds ports, pins, pin order,
outline, clock tree and placement to release 1.1's routed top and passes.
Its figures, and the goals set from the decode's cone before the run
(``signoff/sfu_top_eco.toml``):

=============== ======= ======
figure          ECO     goal
=============== ======= ======
cells_added     24      64
cells_removed   0       0
cells_moved     0       0
cells_resized   0       --
nets_rerouted   80      --
=============== ======= ======

The router changed the wiring of 80 nets, the 72 touched ones and 8 of their
neighbours. The new cells changed the base layers, since the base holds no
spare cells.

Checks of the ECO top
---------------------

In the development run every sign-off check passed except ``levels``, whose
tile run in that build folder was an older failed one, and ``record``,
which had no row for the new level yet. Mutants on the patched RTL were all
caught (100% and 100% of control mutants), and power stayed at 111.49 mW.
The own checks on the ECO top passed: flat setup +25.3 ps (func) and +511.4
ps (shift), flat hold +9.4 ps (func), all 17 scan chains, the four-state
reset check on the patched RTL and the ECO's routed netlist, control fanout
(24 loads, limit 32), SLVT share (0%) and the floorplan and scan check.

DRC
---

``scripts/records/eco_windows.py`` lists the windows of the sign-off grid
that the ECO touched, from the start and final DEFs: those that hold a new
cell, fill that was placed differently, or wiring of the 80 nets that the
router changed. There are 37, all in the south band (rows 0 to 2). The sign-off
command's default draw of 192 windows, in the development run and again in
the release 1.2 run, holds 33 of them. The windows 7,2, 10,2, 12,2 and 37,0,
which carry only rerouted wires, are not in it. Further draws are in
``drc_coverage.rst``. Outside those 37 windows the ECO's layout has the same
cells, fill and wires as release 1.1's.

Bad input
---------

``make eco-nets-fault`` renames the lane-select registers of feeder 0 in a
copy of the base's routed netlist. The net finder then matches no net for
that feeder's sign and zero literals and stops with exit 1, which the target
requires. ``make eco-difference`` fails when the differing registers are not
exactly the sixteen that the ECO changes (a run that named only one of them
failed).
