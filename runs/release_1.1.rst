Release 1.1
===========

Release 1.1 lowers the stream power of both levels by 10% or more, with the
function, timing and outlines of release 1.0. Its RTL clocks the tile's T1
and T2 registers by operation class and gates each table SRAM's clock
(``rtl_changes.rst``, Stream power), and its top flow hangs the SRAMs' clock
gates on the tree and leaves out the router's crosstalk cures
(``top_signoff.rst``, Release 1.1 run). The testbench and its vectors are
those of release 1.0.

The run
-------

Design, constraints and flow are those of commit ``d25f4d3``. On 25 December
it was cloned afresh into an empty folder with an empty ``build/``, and

::

  make signoff SIGNOFF_RECORD=--record

ran from 04:15 to 06:16 (121 minutes): the tile's layout and views, the
tile's whole sign-off at 8 threads beside the top's layout and views, then the
top's whole sign-off at 8 threads beside the project's own checks and their
fault runs. Layouts ran at 4 threads. DRC draws of the tile and of the top
and the tile's ``--release`` run shared the machine for most of it. The
figures it recorded are ``runs/signoff.csv``, committed in ``0f17a02``. The
verdict lines:

::

  SIGNOFF PASS sfu_tile: 27 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, faults, record
  SIGNOFF PASS sfu_top: 29 passed; not applicable: frozen, antenna, rebuilt,
  faults, record
  sign-off steps that failed: equivalence-top-cloned own-checks

Both stream-power goals are met: the tile takes 5.53 mW against 6.46 mW, and
the top with its tiles and SRAMs 111.5 mW against 116.3 mW.

The own steps that passed: ``scan-shift-tile``, ``scan-shift-top`` (all 17
chains), ``reset-xcheck``, ``check-reset-fanout``, ``check-floorplan-tile``,
``check-floorplan-top``, ``own-checks-fault`` (every own check failed on its
bad input) and ``equivalence-top-cloned-fault`` (exit 1). Of ``own-checks``,
stage balance, control fanout, SLVT share, flat setup, flat hold in shift
mode, the reset gate and clock slew passed. Two steps failed:

* ``own-flat-timing-hold`` (functional mode) gave no result within its
  900 s, with the machine's load near 21 on 15 cores. ``make
  own-flat-timing-hold`` then ran alone on the same build and passed in 7
  minutes 16 seconds, with +9.4 ps at FF.
* ``equivalence-top-cloned`` ended without an answer (exit 2) after 1,068 s
  of its 1,200 s search. It did so again alone, on the identical layout in
  the working tree (1,034 s). A run with a budget of 3,600 s was started and
  stopped after 15 minutes to free the machine for the release runs. The
  sign-off command's ``equiv`` and ``rtl`` checks of the routed top, copies
  included, passed. The miss
  stands as a row of the project's own in ``signoff/pending``.

The fixed-latency test passed on the routed netlists of both levels: the
``gatesim`` check ran the bench's eleven tests on each level's synthesized
and routed netlist (22 of 22 items at each level).

Then, on the same build and checkout, with the recorded figures, ``signoff
run signoff/sfu_tile.toml --release -j 3`` ran from 04:44 to 05:35 beside
the top's sign-off, and ``signoff run signoff/sfu_top.toml --release -j 8``
from 06:19 to 07:22:

::

  SIGNOFF PASS sfu_tile: 28 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, faults
  SIGNOFF PASS sfu_top: 30 passed; not applicable: frozen, antenna, rebuilt,
  faults

Both gave the recorded figures (the ``record`` check passed). Both ran with
``signoff/pending`` holding the hold-buffer row of the project's own, and
the row for the copies' proof was added after them.

``make handoff`` ran from the same checkout after the release runs (5
minutes 53 seconds) and read every SDC back onto its netlist and parasitics
(top: +26.2 ps setup and +10.5 ps hold in functional mode). Its manifest
names the two routed databases and commit ``d25f4d3``, "with changes not
committed": the checkout's ``runs/signoff.csv`` held the run's recorded
figures, which ``0f17a02`` committed unchanged.

Commits after ``d25f4d3`` change only records, documents, the power
breakdown's generator, the row added to ``signoff/pending`` and two fault
runs of ``make test`` (``equivalence-tile-placed-fault``,
``scan-shift-fault``), none of which the layouts read.

Not run
-------

* The DRC deck ran on the windows of the sign-off draw and of further draws,
  not on the whole die: 336 of the top's 960 windows in three draws,
  and 59 of the tile's 60 in 16 (``drc_coverage.rst``). Release 1.0's top
  was drawn on 543 windows in ten.
* The power segments of the stream were measured on release 1.0 only
  (``power.rst``).
* No LVS with device extraction: the kit has no LVS deck, and sign-off's
  ``lvs`` traces metal and vias to the cells' pins.
* No metal density or fill rules: none are configured for the platform.
* The SRAMs have a typical view and no layout, so their timing, power and
  the IR drop are estimates, and their GDS cells are empty.
* No test was added for the tile's three surviving mutants, since the
  testbench is locked for this release (``mutants.rst``).
