Tile mutants
============

The sign-off command's ``mutants`` check draws 30 mutants over all of the
tile's modules and 20 in its control logic, and runs the benches on each.
In the release run (``runs/release_1.0.rst``) the top's bench caught all 30
of the first draw and 16 of the 20 control mutants. The four survivors
changed ``out_data`` only in cycles without a result, which that bench
cannot see: it observes the tile through the top's collector, which takes
each result at its fixed latency and holds its own output between results.

Cause and fix
-------------

The specification said nothing of ``out_data`` between results, so no test
could hold the tile to it. ``doc/interface.rst`` (Tile ports) now states
that every result word holds between results, that bits 31 to 0 change only
at an edge at which T8 takes a lane or a quad and the other words only at
one at which it takes a quad, and that ``rst_n`` low at one edge drops every
lane and quad due at T8 later. The tile's RTL already behaves so and was
not changed.

``tb/sfu_tile_tb.sv`` drives the tile alone with random lanes and quads,
bursts, idle gaps with random data on the pins, repeated items and resets
of 1 to 5 edges, also while items are in flight and right after a quad. In
every cycle after the first reset it checks each result word against the
edges at which T8 may take an item, that reset drops what it should, that
``in_valid`` during reset starts nothing, and that a repeated item gives the
earlier result. It fails a run in which any word never changed, no repeat
was compared or no item was dropped. It runs as an ``[[extra_bench]]`` of
the tile's sign-off with three seeds (0.25 s each), and so counts for the
``coverage`` and ``mutants`` checks but not at a release. The top's bench
also gained a directed sequence of warps of each class followed by idle
cycles and core resets, after the results and in flight.

Seed 1 prints::

  CHECK edges: 59998 watched, 3218 with rst_n low in 1063 resets, 13546 lanes and 12232 quads taken, 2155 offered in reset
  CHECK out_data: 46153 word changes at T8 edges, 0 elsewhere
  CHECK resets: 3974 items dropped by reset, 455 left at a reset edge
  CHECK repeats: 4138 driven, 2767 compared with an earlier result, 3829 changed words compared, 0 differed

Bad inputs
----------

The bench was run by hand, with the sign-off command's simulator command
line, on copies of ``rtl/sfu_tile.sv`` with one change each. Every copy
failed on all three seeds, and the real RTL passed.

========================================= ==========================================================
copy                                      first failure (seed 1)
========================================= ==========================================================
``t1_valid`` register held at 1           word 0 changed from 7fc00000 to 80000000 at cycle 140,
                                          where T8 takes no lane or quad
``lane_start`` without ``t1_valid``       word 0 changed from 00000000 to c3810b63 at cycle 16
``t2_lane[0]`` forced to 1                word 0 changed from 00000000 to 7f800000 at cycle 16
``t4_trans`` without reset                word 0 changed at cycle 3691; the lane taken at cycle
                                          3684 was dropped by ``rst_n`` low at cycle 3687
========================================= ==========================================================

Before and after
----------------

======================================= ============== ===================== =======================
run                                     all modules    control logic         survivors
======================================= ============== ===================== =======================
release run, 17:27 on 24 December       30 of 30       16 of 20 (80%)        94, 98, 106, 107
``--only mutants`` 22:14 on 24 December 30 of 30       19 of 20 (95%), 96    98
                                                       set aside
======================================= ============== ===================== =======================

Run 22:14 on 24 December was ``signoff run signoff/sfu_tile.toml --only
mutants`` on the files of commit ``abc5ce9``. Mutants 94 (``t1_valid`` stuck
at 1), 106 (``t4_trans`` without reset) and 107 (``t2_lane[0]`` stuck at 1)
are caught by ``sfu_tile_tb.seed=2``. The check notes that the design's own
bench alone, which is what binds at a release, still catches 16 of 20 (80%).

Mutant 98, ``t1_valid`` stuck at 1 in ``lane_start`` (``rtl/sfu_tile.sv``
line 157), survives and is a listed miss. It differs from the RTL only
where ``t1_valid`` is 0 and ``t1_interp[9]`` is 1, that is in idle cycles
after a quad. There T1 and the T2 products are frozen, so the lanes compute
the same quad again and write the same words, and any reset clears
``t1_interp``. This is read from the RTL and was not proved; the sign-off
command's own proof did not decide it within its time.

Release 1.1 RTL
---------------

The RTL of release 1.1 clocks the tile's T1 and T2 registers by operation
class (``rtl_changes.rst``, Stream power), so the draws hold new mutants on
the clock-gate enables. The testbench and its vectors are locked for this
release, so no test was added.

============================================ ============== ===================== =======================
run                                          all modules    control logic         survivors
============================================ ============== ===================== =======================
clean run 03:04 on 25 December               30 of 30, 6    19 of 20 (95%), 96,   99
                                             set aside      100, 105 set aside
clean run 04:15 on 25 December (release 1.1) 29 of 30       18 of 20 (90%), 96,   6, 99, 105
                                                            100 set aside
============================================ ============== ===================== =======================

Both runs drew from the same netlist, with the same numbered mutants. The
check's rule set mutants 6 and 105 aside in the first run and counted them in
the second. By the design's own bench alone, which binds at a release, the
second run caught 29 of 30 (96.7%) and 15 of 20 control mutants (75%), against floors of
85% and 70%. All three survivors are listed misses, each read from the RTL
and not proved:

* 99, ``t1_valid`` stuck at 1 in ``lane_start`` (``rtl/sfu_tile.sv`` line
  165), is mutant 98 of the earlier draws. After a quad, T1's quad register
  and the class bits hold still, so the lanes' T2 rows load the same
  products again and the lanes write the same words.
* 6, ``scan_en`` stuck at 1 at the test enable of ``u_gate_t1_quad``, keeps
  the quad register clocked at every cycle. It then also takes the words of
  transcendental lanes and of idle cycles, which no logic reads: the lanes
  load only in the cycle after a quad, when the register holds that quad,
  and the evaluator's operands select ``t1_lane`` while ``t1_interp`` is 0.
* 105, ``!in_interp`` stuck at 1 in the enable of ``u_gate_t1_lane``,
  loads the lane register and the coefficients for quads too. The evaluator
  loads only after a transcendental lane, which loads them again, and the
  squarer's and the c1 array's operands select the quad while ``t1_interp``
  is 1.

Mutants 6 and 105 change only which cycles a register is clocked in, which
is the power that release 1.1 recovers. No test at the ports can see them.

Release 1.2
-----------

The clean ``make signoff`` of 10:49 on 25 December drew the tile's mutants
from the same RTL as release 1.1. All 30 of the first draw were caught, and
18 of the 20 control mutants (90%). Mutants 6, 96 and 105 were set aside by
the check's rule. Two survived, both listed misses read from the RTL and not
proved:

* 99, ``t1_valid`` stuck at 1 in ``lane_start`` (``rtl/sfu_tile.sv`` line
  165), as in release 1.1.
* 100, ``in_valid`` stuck at 1 in the enable of ``u_gate_t1_quad`` (line
  179), which clocks the quad register in idle cycles and for transcendental
  lanes too. No logic reads it then, as for mutant 6 of release 1.1.

The ECO's level, ``sfu_top_eco``, draws its mutants from the patched RTL and
runs the patched bench. All 30 and all 20 control mutants were caught, in
the development run and in the clean run. Neither draw held a mutant of the
new term (``sine_negative_zero`` in ``sfu_feeder_decode``), so the mutants
say nothing of it. The patched bench's own runs on both RTLs
(``eco_sine_negative_zero.rst``) show that it detects the change.

Release 1.3
-----------

The grade's levels draw their mutants from their own RTL: ``sfu_tile_1200``
from the tile's RTL, the same as the base tile's, and ``sfu_top_1200`` from
the RTL with release 1.2's patch. Each run below drew the same numbered
mutants at each level.

============================================ ============== ===================== =======================
run                                          all modules    control logic         survivors
============================================ ============== ===================== =======================
``sfu_tile``, clean run 17:00 on 25 December 29 of 30       18 of 20 (90%), 96,   6, 99, 105
                                                            100 set aside
``sfu_tile``, clean run 21:22 (release 1.3)  30 of 30, 6    19 of 20 (95%), 96,   99
                                             set aside      100, 105 set aside
``sfu_tile_1200``, both runs                 30 of 30, 6    19 of 20 (95%), 96,   99
                                             set aside      100, 105 set aside
``sfu_top``, ``sfu_top_eco``,                30 of 30       20 of 20              none
``sfu_top_1200``, both runs
============================================ ============== ===================== =======================

As between the two runs of release 1.1, the check's rule set mutants 6 and
105 of the base tile aside in one run and counted them in the other, on the
same netlist. Survivors 6, 99 and 105 are the listed misses described under
Release 1.1 RTL. By the design's own bench alone, which binds at a release,
the release run caught 30 of 30 and 16 of 20 control mutants (80%) at both
tiles, against floors of 85% and 70% (the notes of ``mutants`` in each
level's ``report.json``).

Release 1.4
-----------

The ECO levels draw their mutants from the RTL with both patches. In release
1.4's clean run of 12:24 on 26 December (``release_1.4.rst``):

============================================ ============== ===================== =======================
run                                          all modules    control logic         survivors
============================================ ============== ===================== =======================
``sfu_tile``, ``sfu_tile_1200``              30 of 30, 6    19 of 20 (95%), 96,   99
                                             set aside      100, 105 set aside
``sfu_top``, ``sfu_top_eco``,                30 of 30       20 of 20              none
``sfu_top_1200``
============================================ ============== ===================== =======================

No draw at the ECO levels held a mutant of the register-reset change's new
terms, so the variants of ``eco_register_reset.rst``, run by hand on the cut
sweep, stand in for them: the variants without the hold in the advance's
set term and without the mask of the request to the core fail every run, and
the variant without the mask of the master's request passes, a listed miss
read as equivalent at the ports.
