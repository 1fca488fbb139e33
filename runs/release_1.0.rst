Release 1.0
===========

The run
-------

Design, constraints and flow are those of commit ``9da30b0``. On 24 December
it was cloned afresh into an empty folder with an empty ``build/``, and

::

  make signoff SIGNOFF_RECORD=--record

ran from 16:12 to 17:27 (75 minutes): the tile's layout and views (2
minutes), the tile's whole sign-off at 8 threads (20 minutes) beside the
top's layout and views (13 minutes), then the top's whole sign-off at 8
threads (52 minutes) beside the project's own checks and their fault runs.
Layouts ran at 4 threads. The figures it recorded are ``runs/signoff.csv``,
committed in ``6eb1aed``. The verdict lines:

::

  SIGNOFF PASS sfu_tile: 27 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, faults, record
  SIGNOFF PASS sfu_top: 29 passed; not applicable: frozen, antenna, rebuilt,
  faults, record
  every sign-off step passed

The own steps that passed beside it: ``scan-shift-tile``, ``scan-shift-top``
(all 17 chains), ``reset-xcheck``, ``check-reset-fanout``,
``check-floorplan-tile``, ``check-floorplan-top``, ``own-checks`` (stage
balance, control fanout, SLVT share, flat timing in both modes, reset gate,
clock slew) and ``own-checks-fault`` (every own check failed on its bad
input). The fixed-latency test passed on the routed netlists of both levels:
sign-off's ``gatesim`` check ran the bench's eleven tests on each level's
synthesized and routed netlist (22 of 22 items at each level), and the bench
fails any warp that returns after other than 14 cycles.

Then, on the same build and a checkout of ``6eb1aed`` (the recorded
figures), ``signoff run signoff/sfu_tile.toml --release -j 4`` and ``signoff
run signoff/sfu_top.toml --release -j 8`` ran side by side:

::

  SIGNOFF PASS sfu_tile: 28 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, faults
  SIGNOFF PASS sfu_top: 30 passed; not applicable: frozen, antenna, rebuilt,
  faults

The tile's run took 33 minutes (17:27 to 18:00) and the top's 57 (17:27 to
18:24). Both gave the recorded figures (the ``record`` check passed), with
nothing open: ``signoff/pending`` is empty.

``make handoff`` ran from the same checkout after ``make signoff`` (4
minutes 49 seconds) and read every SDC back onto its netlist and parasitics;
its manifest names the two routed databases and the commit.

Not run
-------

* The DRC deck ran on the windows of the sign-off draw and of further draws,
  not on the whole die: 372 of the top's 960 windows in four draws, 57 of the
  tile's 60 in five (``drc_coverage.rst``). Draws on the same layouts after
  the release raised this to 543 of the top's windows in ten draws and all
  of the tile's in 13, with no marker in a judged rule.
* No LVS with device extraction: the kit has no LVS deck, and sign-off's
  ``lvs`` traces metal and vias to the cells' pins.
* No metal density or fill rules: none are configured for the platform.
* DRC across an abutted edge: the block was checked alone.
* The SRAMs have a typical view and no layout, so their timing, power and
  the IR drop are estimates, and their GDS cells are empty.
* The equivalence tool's own proof of the top's register copies: they are
  proved by the sign-off command's ``equiv`` and ``rtl`` checks only. The
  tool's proof was run on the release layout after the release
  (``runs/cloning.rst``, Proof of the placed top).
