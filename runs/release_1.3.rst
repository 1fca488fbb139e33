Release 1.3
===========

Release 1.3 adds the 1,200 MHz grade, levels ``sfu_tile_1200`` and
``sfu_top_1200``, beside release 1.2's levels, which it leaves as released.
How the grade was laid out, and the runs that decided it, are in
``grade_1200.rst``.

Clean run
---------

``make signoff SIGNOFF_RECORD=--record`` ran in a fresh clone of commit
``361a93a`` with an empty ``build/`` and nothing else on the machine, from
21:22 on 25 December to 00:19 on 26 December (177 minutes, 1,622 minutes of
CPU), and ended with "every sign-off step passed": SIGNOFF PASS at all five
levels, and every own step of both grades passed, the fault runs included.
This is release 1.3's run. Top-level sign-off runs went two at a time
(``722940a``): the base top and the grade's top side by side at 6 threads
each beside the own steps, then the ECO top alone.

================================ =========== ======= ==========================================
step                             ended       result  note
================================ =========== ======= ==========================================
both tiles, to GDS and views     21:25       done
both tops, to GDS and views      21:34       done    beside the tiles' sign-off runs
sign-off ``sfu_tile``            22:00       PASS    27 checks passed
sign-off ``sfu_tile_1200``       22:02       PASS    27 checks passed
ECO on the base top              22:04       done
``check-base-layouts``           22:05       passed  the three final DEFs equal release 1.2's
base grade's own steps           22:05-22:59 passed  every one, the fault runs included
grade's own steps                22:59-23:22 passed  every one
sign-off ``sfu_top_1200``        23:11       PASS    29 checks passed
sign-off ``sfu_top``             23:12       PASS    29 checks passed
sign-off ``sfu_top_eco``         00:19       PASS    30 checks passed, alone from 23:12
================================ =========== ======= ==========================================

The record that the five runs wrote (``runs/signoff.csv``) equals the
committed one byte for byte, so the checkout stayed at ``361a93a`` with
nothing uncommitted, and every recorded figure equals that of the runs of
17:00 and 18:37 below. The grade's final DEFs equal those of the run of
17:00 too (tile ``03a4845a...``, top ``aca6b826...``, by
``scripts/records/def_digest.sh``). The figures that differ between the two
runs are the bench's run times and the base tile's mutants: the check's rule
set mutant 6 and control mutant 105 aside in this run and counted them in
the run of 17:00, as between the two runs of release 1.1
(``mutants.rst``).

First clean run
---------------

``make signoff SIGNOFF_RECORD=--record`` ran in a fresh clone of commit
``b5993d7`` with an empty ``build/`` and nothing else on the machine, from
17:00 to 19:13 on 25 December (133 minutes, 1,328 minutes of CPU). A first
start at 16:46 stopped after 7 minutes, when the grade's top took the base
grade's netlist from the environment of the make that called it, and was
stopped and started again on the fix.

================================ =========== ======= ==========================================
step                             ended       result  note
================================ =========== ======= ==========================================
both tiles, to GDS and views     17:02       done
both tops, to GDS and views      17:10       done    beside the tiles' sign-off runs
sign-off ``sfu_tile``            17:35       PASS
sign-off ``sfu_tile_1200``       17:36       PASS
ECO on the base top              17:39       done
``check-base-layouts``           17:39       passed  the three final DEFs equal release 1.2's
sign-off ``sfu_top``             17:55       killed  out of memory, see below
base grade's own steps           17:39-18:40 passed  every one, the fault runs included
sign-off ``sfu_top_1200``        19:11       PASS
sign-off ``sfu_top_eco``         19:12       PASS
grade's own steps                18:41-19:08 passed  every one
================================ =========== ======= ==========================================

Three top-level sign-off runs went side by side at 5 threads each beside the
own checks' flat timing, and the kernel's out-of-memory killer stopped the
``sfu_top`` run at 17:55 (a process of 9.0 GB, with the machine's 47 GB
full). The other two runs and every own step went on and passed. ``make
signoff`` then ran two top-level runs at a time (``722940a``). The
``sfu_top`` run was started again alone on the same build at 18:37
(``signoff run signoff/sfu_top.toml --record``, 4 threads) and ended in
SIGNOFF PASS at 20:15 (29 items, +34.9 ps setup, +10.1 ps hold, 111.52 mW).
The release runs and the hand-off of that build (``1cbc67f``) are kept in
the history of this file; release 1.3 rests on the run of 21:22.

Base layouts
------------

The base grade's final layouts were compared with release 1.2's by their
digests without comment lines (``runs/release_1.2_layouts.sha256``,
``scripts/records/def_digest.sh``)::

  a13df12f52e4a6bfa867b31e6e6ae3d389f3a9f856ccf4fbfc9a352f9944b4db  build/flow_tile/results/asap7/sfu_tile/base/6_final.def
  02a4406a970d8448d52cb06ac2b08b0c04e9a9db506e2e7423336612e3c313e7  build/flow_top/results/asap7/sfu_top/base/6_final.def
  5c4121b91fee5868ef2d92384f3fae79e2594c8985b9991be472cb4dac42f4e8  build/eco/flow/results/asap7/sfu_top/eco/6_final.def
  the base grade's layouts equal release 1.2's

The comparison was seen to fail on a copy of the tile's DEF with one
placement moved (digest ``75fd0cc6...``, ``diff`` exit 1).

Sign-off figures
----------------

From the run of 21:22 (``build/signoff/NAME/report.json``):

======================== ============ ============ ============ ============= =============
figure                   ``sfu_tile`` ``sfu_top``  ``sfu_top_   ``sfu_tile_   ``sfu_top_
                                                   eco``        1200``        1200``
======================== ============ ============ ============ ============= =============
verdict                  PASS         PASS         PASS         PASS          PASS
setup slack at SS        +35.6 ps     +34.9 ps     +33.0 ps     +38.3 ps      +33.3 ps
hold slack at FF         +8.7 ps      +10.1 ps     +10.1 ps     +7.6 ps       +8.4 ps
port-register skew       7.5 ps       27.1 ps      27.1 ps      6.6 ps        26.2 ps
stream power at TT       5.53 mW      111.52 mW    111.49 mW    6.30 mW       121.51 mW
static IR drop           0.29%        0.89%        0.88%        0.27%         0.88%
synthesized cells        16,575       22,587       22,629       17,292        22,582
placed cells             19,170       35,160       35,184       19,464        34,355
mutants, all / control   100% / 95%   100% / 100%  100% / 100%  100% / 95%    100% / 100%
======================== ============ ============ ============ ============= =============

Own checks of the grade on the same build:

=================================== ====================================================
check                               result
=================================== ====================================================
stage balance, tile                 T2 to T8 within 54.7 ps (limit 90 ps)
control fanout                      24 loads (tile), 28 (top), limit 32
SLVT share                          7.6% of 19,464 cells (tile), 11.5% of 34,355 (top)
SLVT hold guard                     no SLVT buffer, no SLVT output under 15 ps at FF
flat timing, func                   +24.8 ps setup, +8.9 ps hold
flat timing, shift                  +336.5 ps setup, +8.9 ps hold
reset gate (G2)                     342.4 ps from ``rst_n`` to ``res_valid``, +70.6 ps
clock-path slew                     no limit in the SDC, nothing to measure
scan shift                          2 chains of the tile, 17 of the top, all returned
four-state reset                    RTL and netlist pass
floorplan and scan check            tile and top pass
cloned-register proof               both links EQUIVALENT
=================================== ====================================================

Findings of the grade's review:

* G1: the ``op_*`` and ``res_*`` port budgets of ``sfu_top_1200`` (375 ps
  in, 420 ps out) passed the sign-off's ``sdc`` and ``slack`` items in
  functional mode; the limits give those ports in functional mode only, and
  the configuration holds them in shift mode as well.
* G2: ``make own-reset-gate`` passed at 833 ps on the grade's routed top
  (+70.6 ps).
* G3: the SRAM address class at placement, +39.3 ps on ideal clocks
  (95.3% of the period), the SRAM clock's lead at FF 39.3 to 50.3 ps with no
  hold buffer on any of the 1,104 SRAM inputs, and after routing +24.2 ps
  (address) and +386.5 ps (read) at SS (``grade_1200.rst``).
* G4: hold buffers 2,527 at the clock tree and 4,453 after global routing
  (scan 93, collector 999, other 3,361), against the aim of 3,000, a row of
  the project's own in ``signoff/pending``; the input class keeps +38.4 ps of
  setup at SS after repair.
* G5: stream power 6.30 mW (tile, goal 6.91) and 121.51 mW (top, goal
  126.9), with the bench at ``+period_ns=0.833``.

After the run
-------------

The run's record left the checkout unchanged (see above), so ``make handoff``
and the release runs read commit ``361a93a`` with nothing uncommitted.

* ``signoff run --release`` at ``sfu_tile_1200`` on the same build, from
  00:41 to 01:29 on 26 December, 3 threads: SIGNOFF PASS, 28 items, its
  figures equal to the record (setup +38.3 ps, hold +7.6 ps, 6.299 mW).
* ``signoff run --release`` at ``sfu_top_1200`` on the same build, from
  00:41 to 02:06, 5 threads: SIGNOFF PASS, 30 items, levels (the grade
  tile's run), goals (5 of 5) and record among them (setup +33.3 ps, hold
  +8.4 ps, 121.51 mW).
* ``make handoff`` on the same build, 00:41 to 00:55 (13 minutes 30 s, beside
  both release runs and three DRC draws): 42 files in four folders
  (``sfu_tile``, ``sfu_top`` from the ECO, ``sfu_tile_1200``,
  ``sfu_top_1200``), the manifest naming the four databases and checkout
  ``361a93a`` with no uncommitted change, and all eight SDC read-backs
  passed (the grade's top: +24.8 ps setup, +8.9 ps hold in functional mode;
  the ECO top: +25.3 ps and +10.5 ps). The two grades' pin-order files are
  equal byte for byte.
* DRC draws of the grade's top with seeds 2, 3 and 4 at 2 threads and seed 7
  at 3, beside the release runs, 00:41 to 02:50: with the default draw, 424
  of the 960 windows, no judged marker (``drc_coverage.rst``).
* The grade's tile was drawn with seeds 2 to 5 on the build of the run of
  17:00, whose grade tile and top have the same DEF and the same GDS (its
  date records aside) as this run's: all 60 windows, no judged marker
  (``drc_coverage.rst``).

The release runs and the hand-off of the run of 17:00 (``1cbc67f``) passed
as well: ``--release`` at ``sfu_tile_1200`` (28 items) and ``sfu_top_1200``
(30 items), and ``make handoff`` in 10 minutes 15 s.

Not run or short
----------------

* DRC on the grade's top: 424 of 960 windows in five draws, no judged
  marker, short of release 1.0's 543; a row of the project's own in
  ``signoff/pending``. The ECO top stays at release 1.2's 413 windows, with
  no further draw in this release.
* Hold buffers at the grade's top: 4,453 (2,527 at the clock tree; scan 93,
  collector 999, other 3,361 after global routing, ``6_clock_top.rpt`` of
  the run of 21:22) against the aim of 3,000; a row of the project's own in
  ``signoff/pending``.
