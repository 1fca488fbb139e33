Release 1.2
===========

Release 1.2 returns -0 for the sine of -0 and of every negative operand with
a zero exponent field. The change is an ECO on release 1.1's routed top
(``eco_sine_negative_zero.rst``), signed off at its own level,
``sfu_top_eco``. The tile, the top of release 1.1 and the ECO were rebuilt
and signed off in one run.

Before the run
--------------

Two of the project's own steps had not passed in release 1.1's clean run, and
both were closed first.

* ``make equivalence-top-cloned`` ended without an answer on the top's 31
  register copies, because the equivalence checker found no partner for them
  in the RTL. It now proves the layout before cloning against the RTL and the
  cloned layout against that one, each copy mapped to its original
  (``tools/README.rst``). On release 1.1's layout the two proofs answered in
  10.6 s and 21.2 s, and the fault run (a copy whose D and SE pins are
  swapped) ends NOT-EQUIVALENT. The row ``equivalence_top_cloned`` left
  ``signoff/pending``.
* Flat hold timing had run out of its 900 s, when DRC draws and a
  ``--release`` run shared the machine with ``make signoff``. The own checks'
  budget is now 1,800 s, four times the longest check's time alone (flat
  hold of the top, 436 s alone in release 1.1 and 384 s beside one sign-off
  run at 8 threads on 25 December), because ``make signoff`` now signs off the
  top and the ECO side by side (6 threads each) beside the own checks. The
  equivalence budget stays at 1,200 s against the 40 s that both proofs
  take.

The run
-------

Commit ``04847f0`` was cloned afresh into an empty folder with an empty
``build/``, and with nothing else running on the machine

::

  make signoff SIGNOFF_RECORD=--record

ran from 10:49 to 12:36 on 25 December (107 minutes): the tile's layout and
views, the tile's sign-off at 8 threads beside the top's layout and views,
the ECO (``make eco-top views-top-eco``), then the sign-off of the top and of
the ECO at 6 threads each beside the project's own steps. The ECO's layout is
identical to that of the development run on the same base (the final DEFs
differ only in their date lines). The figures recorded are in
``runs/signoff.csv``. The verdict lines:

::

  SIGNOFF PASS sfu_tile: 27 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, faults, record
  SIGNOFF PASS sfu_top: 29 passed; not applicable: frozen, antenna, rebuilt,
  faults, record
  SIGNOFF PASS sfu_top_eco: 30 passed; not applicable: antenna, rebuilt,
  faults, record
  every sign-off step passed

============================== ======== ================================
own step                       time     result
============================== ======== ================================
scan shift, tile and top       37 s     17 chains of the top pass
reset check, four states       1 s      RTL and netlists pass
own checks, base               1,461 s  flat +26.2 / +9.4 ps (func),
                                        +511.4 / +10.7 ps (shift)
own checks, fault runs         691 s    every check fails on its fault
copies' proof, two links       40 s     EQUIVALENT, EQUIVALENT
copies' proof, fault           68 s     NOT-EQUIVALENT, as it must
own checks, ECO top            1,337 s  flat +25.3 / +9.4 ps (func),
                                        +511.4 / +10.7 ps (shift)
scan shift, ECO top            36 s     17 chains pass
reset check, ECO               2 s      patched RTL and ECO netlist pass
floorplan and scan, ECO top    15 s     pass
============================== ======== ================================

The longest own check, flat hold of the top, took 478 s in this run, within
its 1,800 s.

Figures
-------

================================== ============= ============= =============
figure                             sfu_tile      sfu_top       sfu_top_eco
================================== ============= ============= =============
setup slack at SS                  +35.6 ps      +34.9 ps      +33.0 ps
hold slack at FF                   +8.7 ps       +10.1 ps      +10.1 ps
stream power, TT                   5.53 mW       111.52 mW     111.49 mW
static IR drop, VDD / VSS          0.26 / 0.29%  0.56 / 0.89%  0.56 / 0.88%
port-register skew at SS           7.5 ps        26.6 ps       26.6 ps
mutants caught, all / control      100 / 90%     100 / 100%    100 / 100%
DRC beyond stock markers           0             0             0
================================== ============= ============= =============

The ECO's power comes from the patched bench's workload, whose mixed segment
holds 313 warps (300 in release 1.1), and is 0.03 mW below the base's. The
new cells add 2.2 um2 of cell area.

The release run and the hand-off
--------------------------------

``signoff run signoff/sfu_top_eco.toml --release`` ran on the same build
from 12:49 to 13:53 (64 minutes at 8 threads), beside a DRC draw of the ECO
top at 6 threads and ``make handoff``. Its record check compared the figures
with the rows that the clean run had recorded::

  SIGNOFF PASS sfu_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The tile and the top of release 1.1 come from the sources of release 1.1,
whose ``--release`` runs passed at both levels (``release_1.1.rst``). They
were not repeated here.

``make handoff`` first stopped, because the ECO's results lacked the final
constraints file that the hand-off's sessions read (the stock flow copies it
only from a routing stage). ``eco.mk`` now copies it (``267abec``), and the
hand-off then passed in 7 minutes 41 seconds. Its manifest names the tile's
routed database of this run and the ECO's, and lists 21 files. Every SDC
read back onto its netlist and both SPEF files::

  read back sfu_top func: 2 clocks, worst slack max 25.3, worst slack min 10.5
  read back sfu_top shift: 2 clocks, worst slack max 511.4, worst slack min 10.7

The manifest's checkout line reads "with changes not committed", since the
run's ``--record`` had rewritten ``runs/signoff.csv`` in the clone.
