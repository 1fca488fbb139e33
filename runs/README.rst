Runs
====

Each run that decided something has a record beside this table. Slack is at SS
for setup and FF for hold, in ps. A dash means that the figure was not
produced by that run.

========== ======================== ============= ======== ========= ======== ========= ===== ============ ==================================
date       run                      stage reached WNS      TNS       hold WNS overflow  DRC   area um2     record
========== ======================== ============= ======== ========= ======== ========= ===== ============ ==================================
2026-12-23 tile synthesis 22:01     synthesis     -95.0    --        --       --        --    2,285.2      ``trial_synthesis.rst``
2026-12-23 top synthesis 22:10      synthesis     -72.4    --        --       --        --    14,670.3     ``trial_synthesis.rst``
2026-12-23 tile, 2 lanes, 22:47     synthesis     -87.3    --        --       --        --    1,523.4      ``trial_synthesis.rst``
2026-12-23 tile placement 22:47     detail place  +16.5    0         -7.4     0.099 gp  --    2,639 cells  ``tile_placement.rst``
2026-12-23 top placement, stand-in  global place  -210.9   -1,464    --       --        --    --           ``top_placement.rst``
2026-12-23 top placement 22:47      detail place  -10.7    -39.9     -9.5     0 (trial) --    4,640 cells  ``top_placement.rst``
2026-12-23 tile route 23:25         GDS           +31.6    0         +7.4     0         0     2,801 cells  ``tile_signoff.rst``
2026-12-24 tile sign-off 02:42      sign-off      +40.3    --        +6.9     --        0     2,771 cells  ``tile_signoff.rst``
2026-12-24 top route 02:00          GDS           -46.8    -690      +5.5     0         0     59,769 die   ``top_signoff.rst``
2026-12-24 top sign-off 02:04       sign-off      -45.2    -553      met      --        --    59,769 die   ``rtl_changes.rst``
2026-12-24 tile route 03:49         GDS           +109.6   0         --       0         0     2,856 cells  ``tile_signoff.rst``
2026-12-24 tile sign-off 04:00      sign-off      +115.0   --        +8.9     --        0     2,826 cells  ``tile_signoff.rst``
2026-12-24 top route 03:55          GDS           +25.2    0         +6.9     0         0     59,599 die   ``top_signoff.rst``
2026-12-24 top route 05:55          GDS           +20.9    0         +8.1     0         0     59,732 die   ``top_signoff.rst``
2026-12-24 top sign-off 06:00       sign-off      +31.8    --        +8.2     --        0     59,732 die   ``top_signoff.rst``
2026-12-24 tile route 10:05         GDS           +31.1    0         --       12        0     2,870 cells  ``tile_signoff.rst``
2026-12-24 tile route 10:20         GDS           +31.1    0         --       12        0     2,870 cells  ``tile_signoff.rst``
2026-12-24 tile slack 10:33         sign-off      +36.2    --        +9.8     --        --    2,870 cells  ``tile_signoff.rst``
2026-12-24 tile cloning 10:38       detail place  +14.1    --        --       --        --    --           ``cloning.rst``
2026-12-24 top cloning 10:54        detail place  -1,541.2 --        --       --        --    --           ``cloning.rst``
2026-12-24 tile sign-off 11:41      sign-off      +28.7    --        +9.5     --        0     5,205 die    README status
2026-12-24 make signoff 11:41       top layout    --       --        --       --        --    --           README status
2026-12-24 make signoff 15:24       top tree      --       --        --       --        --    --           below
2026-12-24 make signoff 15:31       sign-off      +28.7    --        +9.5     --        0     5,205 die    below
2026-12-24 top hold trial 15:36     global route  -38.1    -248      +10.2    --        --    --           ``top_signoff.rst``
2026-12-24 make signoff 16:12, tile sign-off      +28.7    --        +9.5     --        0     5,205 die    ``tile_signoff.rst``
2026-12-24 make signoff 16:12, top  sign-off      +28.5    --        +7.0     --        0     92,160 die   ``top_signoff.rst``
2026-12-24 tile --release 17:27     sign-off      +28.7    --        +9.5     --        0     5,205 die    ``release_1.0.rst``
2026-12-24 top --release 17:27      sign-off      +28.5    --        +7.0     --        0     92,160 die   ``release_1.0.rst``
2026-12-24 tile drc draws 16:12     drc           --       --        --       --        0     --           ``drc_coverage.rst``
2026-12-24 top drc draws 16:12      drc           --       --        --       --        0     --           ``drc_coverage.rst``
2026-12-24 tile mutants 22:14       mutants       --       --        --       --        --    --           ``mutants.rst``
2026-12-24 make signoff 22:27, tile sign-off      +28.7    --        +9.5     --        0     5,205 die    below
2026-12-24 make signoff 22:27, top  sign-off      +28.5    --        +7.0     --        0     92,160 die   below
2026-12-25 tile route 02:36         GDS           +30.2    0         --       --        --    16,575 synth ``rtl_changes.rst``
2026-12-25 top route 02:43          GDS           +32.0    0         --       --        --    --           ``top_signoff.rst``
2026-12-25 top route 02:51          GDS           +43.5    0         --       --        --    --           ``top_signoff.rst``
2026-12-25 tile sign-off 02:57      sign-off      +35.6    --        +8.7     --        0     5,205 die    ``rtl_changes.rst``
2026-12-25 make signoff 03:04, tile sign-off      +35.6    --        +8.7     --        0     5,205 die    below
2026-12-25 make signoff 03:04, top  sign-off      --       --        --       --        --    92,160 die   below
2026-12-25 top route 03:44          GDS           +25.2    0         +10.5    --        --    --           ``top_signoff.rst``
2026-12-25 make signoff 04:15, tile sign-off      +35.6    --        +8.7     --        0     5,205 die    ``release_1.1.rst``
2026-12-25 make signoff 04:15, top  sign-off      +34.9    --        +10.1    --        0     92,160 die   ``release_1.1.rst``
2026-12-25 ECO 09:43, estimate      GDS           +13.4    --        +10.4    0         0     24 cells     ``eco_sine_negative_zero.rst``
2026-12-25 ECO sign-off 09:44       sign-off      +33.0    --        +10.1    --        0     92,160 die   ``eco_sine_negative_zero.rst``
2026-12-25 make signoff 10:49, tile sign-off      +35.6    --        +8.7     --        0     5,205 die    ``release_1.2.rst``
2026-12-25 make signoff 10:49, top  sign-off      +34.9    --        +10.1    --        0     92,160 die   ``release_1.2.rst``
2026-12-25 make signoff 10:49, ECO  sign-off      +33.0    --        +10.1    --        0     92,160 die   ``release_1.2.rst``
2026-12-25 ECO --release 12:49      sign-off      +33.0    --        +10.1    --        0     92,160 die   ``release_1.2.rst``
2026-12-25 ECO drc draws 12:49      drc           --       --        --       --        0     --           ``drc_coverage.rst``
2026-12-25 grade tile synth 15:14   synthesis     -62.9    -8,198    --       --        --    17,292 cells ``grade_1200.rst``
2026-12-25 grade top synth 15:16    synthesis     -181.4   -22,059   --       --        --    22,598 cells ``grade_1200.rst``
2026-12-25 grade tile route 15:21   GDS           +35.3    0         --       --        --    SLVT fill    ``grade_1200.rst``
2026-12-25 grade top trial 15:24    detail place  -1,636.2 --        +1.9     --        --    28,376 cells ``grade_1200.rst``
2026-12-25 grade top route 15:32    GDS           +18.5    0         +9.8     --        --    4,019 hold   ``grade_1200.rst``
2026-12-25 grade top route 15:52    GDS           +20.3    0         +7.1     --        --    4,544 hold   ``grade_1200.rst``
2026-12-25 grade tile signoff 15:52 sign-off      +38.3    --        +7.6     --        0     5,205 die    ``grade_1200.rst``
2026-12-25 grade top route 16:32    GDS           +24.2    0         +10.3    --        --    28 fanout    ``grade_1200.rst``
2026-12-25 ECO drc draws 15:14      drc           --       --        --       --        0     --           ``drc_coverage.rst``
2026-12-25 make signoff 16:46       top layout    --       --        --       --        --    --           ``release_1.3.rst``
2026-12-25 make signoff 17:00, tile sign-off      +35.6    --        +8.7     --        0     5,205 die    ``release_1.3.rst``
2026-12-25 make signoff 17:00, top  killed        --       --        --       --        --    92,160 die   ``release_1.3.rst``
2026-12-25 make signoff 17:00, ECO  sign-off      +33.0    --        +10.1    --        0     92,160 die   ``release_1.3.rst``
2026-12-25 clean 17:00, tile 1200   sign-off      +38.3    --        +7.6     --        0     5,205 die    ``release_1.3.rst``
2026-12-25 clean 17:00, top 1200    sign-off      +33.3    --        +8.4     --        0     92,160 die   ``release_1.3.rst``
2026-12-25 top sign-off again 18:37 sign-off      +34.9    --        +10.1    --        0     92,160 die   ``release_1.3.rst``
2026-12-25 tile 1200 release 19:02  sign-off      +38.3    --        +7.6     --        0     5,205 die    ``release_1.3.rst``
2026-12-25 tile 1200 drc 19:20      drc           --       --        --       --        0     --           ``drc_coverage.rst``
2026-12-25 top 1200 release 19:19   sign-off      +33.3    --        +8.4     --        0     92,160 die   ``release_1.3.rst``
2026-12-25 make signoff 21:22, tile sign-off      +35.6    --        +8.7     --        0     5,205 die    ``release_1.3.rst``
2026-12-25 make signoff 21:22, top  sign-off      +34.9    --        +10.1    --        0     92,160 die   ``release_1.3.rst``
2026-12-25 make signoff 21:22, ECO  sign-off      +33.0    --        +10.1    --        0     92,160 die   ``release_1.3.rst``
2026-12-25 clean 21:22, tile 1200   sign-off      +38.3    --        +7.6     --        0     5,205 die    ``release_1.3.rst``
2026-12-25 clean 21:22, top 1200    sign-off      +33.3    --        +8.4     --        0     92,160 die   ``release_1.3.rst``
2026-12-26 tile 1200 release 00:41  sign-off      +38.3    --        +7.6     --        0     5,205 die    ``release_1.3.rst``
2026-12-26 top 1200 release 00:41   sign-off      +33.3    --        +8.4     --        0     92,160 die   ``release_1.3.rst``
2026-12-26 top 1200 drc 00:41       drc           --       --        --       --        0     --           ``drc_coverage.rst``
2026-12-26 rebuild 11:21, 5 levels  GDS           --       --        --       --        --    --           ``eco_register_reset.rst``
2026-12-26 ECO register 11:37       GDS           +13.2    --        +10.4    0         0     8 cells      ``eco_register_reset.rst``
2026-12-26 ECO register 1200 11:37  GDS           +11.8    --        +12.1    0         0     8 cells      ``eco_register_reset.rst``
2026-12-26 ECO sign-off 11:38       sign-off      +33.0    --        +10.1    --        0     92,160 die   ``eco_register_reset.rst``
2026-12-26 top 1200 sign-off 11:38  sign-off      +33.3    --        +8.4     --        0     92,160 die   ``eco_register_reset.rst``
2026-12-26 top 1200 drc 12:18       drc           --       --        --       --        0     --           ``drc_coverage.rst``
2026-12-26 make signoff 12:24, tile sign-off      +35.6    --        +8.7     --        0     5,205 die    ``release_1.4.rst``
2026-12-26 make signoff 12:24, top  sign-off      +34.9    --        +10.1    --        0     92,160 die   ``release_1.4.rst``
2026-12-26 make signoff 12:24, ECO  sign-off      +33.0    --        +10.1    --        0     92,160 die   ``release_1.4.rst``
2026-12-26 clean 12:24, tile 1200   sign-off      +38.3    --        +7.6     --        0     5,205 die    ``release_1.4.rst``
2026-12-26 clean 12:24, top 1200    sign-off      +33.3    --        +8.4     --        0     92,160 die   ``release_1.4.rst``
2026-12-26 top 1200 release 13:18   sign-off      +33.3    --        +8.4     --        0     92,160 die   ``release_1.4.rst``
2026-12-26 ECO --release 13:49      sign-off      +33.0    --        +10.1    --        0     92,160 die   ``release_1.4.rst``
2026-12-26 ECO tops drc 14:17       drc           --       --        --       --        0     --           ``drc_coverage.rst``
========== ======================== ============= ======== ========= ======== ========= ===== ============ ==================================

The records of the tile's and the top's runs before 03:00 on 24 December
were replaced by those of the later runs of the same stage; their texts
remain in the history
of ``tile_signoff.rst`` and ``top_signoff.rst``, and ``rtl_changes.rst``
quotes the top's first sign-off. Hold before the clock tree is on ideal
clocks. The tile's placement overflow
is global placement's density overflow, the top's that of a trial global
route. Area is cell area where it says cells, and the die's area, tiles and
SRAMs included, where it says die. The sign-off figures of each level are also
in ``signoff.csv``, which ``signoff run --record`` writes.

Clean sign-off runs
-------------------

Each was ``make signoff SIGNOFF_RECORD=--record`` in a fresh clone with an
empty ``build/``.

* 11:41 on 24 December, commit ``8ed682f``: the tile's layout, views and whole
  sign-off run passed (SIGNOFF PASS: setup +28.7 ps, hold +9.5 ps, 7.18 mW on
  the stream, 16,262 synthesized cells, die 5,205.1 um2). The top's layout
  stopped at once: its flow asked for the synthesized netlist by its absolute
  path, for which make had no rule in an empty build. That rule and the
  scan-chain trace were fixed in ``dce8f0f``. The run's folder was not kept.
* 15:24 on 24 December, commit ``0306bf8``: the tile passed its layout and
  views; the top's clock-tree stage stopped in the clock balance on the tile's
  interim Liberty view. The first make of the run had exported the interim
  views' paths, and the top's rules took them from the environment with ``?=``
  in the later make, after the tile's own views existed. Fixed in ``d331548``
  (plain assignment); the run was stopped.
* 15:31 on 24 December, commit ``d331548``: the tile's whole sign-off passed
  with the same figures, and the top's layout was built on the tile's views.
  The own check ``make scan-shift-top`` failed: the top's chains, linked again
  after the tree, branched at register copies that still hung on their
  originals' old links. The top's sign-off had passed 25 checks (slack,
  clocks, power, ir, gatesim, equiv, rtl and lvs among them) when it was
  stopped by hand to free the cores for the next run. Fixed in ``e17b65b`` and
  ``9da30b0``, together with the SDC read again before cloning (``b6c6249``).
* 16:12 on 24 December, commit ``9da30b0``: the release run. SIGNOFF PASS at
  both levels (tile: setup +28.7 ps, hold +9.5 ps, 7.18 mW; top: setup
  +28.5 ps, hold +7.0 ps, 129.2 mW, IR 0.68% VDD and 0.95% VSS), every own
  check passed and failed on its bad input. The tile's layout and views took
  2 minutes and its sign-off 20 at 8 threads; the top's layout and views
  took 13 minutes beside it, and the top's sign-off 52 at 8 threads, 75
  minutes from start to end. ``signoff run --release`` followed
  at both levels on the same build (``release_1.0.rst``).
* 22:27 on 24 December, commit ``2193464``: the same design, constraints and
  flow, with the tile's own bench as an extra bench of its sign-off, the top's
  bench extended by warps followed by idle cycles and resets, and the
  equivalence proof of the top's register copies and its fault run among the
  own steps. SIGNOFF PASS at both levels with the release run's figures to the
  last digit (tile 27 checks passed, top 29), every own step passed, the
  copies proved equal (exit 0) and the fault run saw a difference (exit 1).
  The tile's control mutants rose to 19 of 20 with its own bench. The run
  took 99 minutes beside four DRC draws of the release layouts. ``signoff
  run --release`` of the tile then passed on the same build (28 checks,
  00:15 to 00:44 on 25 December), with the row of the project's own in
  ``signoff/pending``.

The runs of 25 December are on the RTL and flow of release 1.1.

* 03:04 on 25 December, commit ``115e9b0``: the tile passed (SIGNOFF PASS:
  setup +35.6 ps, hold +8.7 ps, 5.53 mW). The top's own check
  ``check-floorplan-top`` failed on an HB1xp67 that repair had put between a
  steering register and its copies, which the check did not count as a buffer
  (fixed in the check, ``53ad99b``). The top's sign-off failed ``electrical``:
  the SRAMs' clock gates, ICGx1 from the RTL, gave a 386 ps edge at the SRAMs'
  pins against 320 ps (fixed in the flow, ``d25f4d3``, ICGx4). The run was
  stopped before the top's DRC and the proof of its copies, since its top
  layout was no longer the one to sign off.
* 04:15 on 25 December, commit ``d25f4d3``: the release 1.1 run. SIGNOFF PASS
  at both levels (tile: setup +35.6 ps, hold +8.7 ps, 5.53 mW; top: setup
  +34.9 ps, hold +10.1 ps, 111.5 mW, IR 0.56% VDD and 0.89% VSS), 121
  minutes beside DRC draws and the tile's ``--release`` run. Two own steps
  failed: the flat hold run in functional mode gave no result in its 900 s
  (it passed when run again alone on the same build, +9.4 ps in 7
  minutes), and the proof of the top's 31 register copies ended without an
  answer. Every other own step passed, and both fault runs
  (``own-checks-fault``, ``equivalence-top-cloned-fault``) saw their bad
  inputs fail (``release_1.1.rst``).

* 10:49 on 25 December, commit ``04847f0``: the release 1.2 run, which
  rebuilt the tile, the top of release 1.1 and the ECO. SIGNOFF PASS at all
  three levels (ECO top: setup +33.0 ps, hold +10.1 ps, 111.5 mW, IR 0.56%
  VDD and 0.88% VSS), 107 minutes with nothing else on the machine, and every
  own step passed (``release_1.2.rst``). The top of release 1.1 came out
  with the same final DEF as in the run of 04:15.

The runs of release 1.3 add the 1,200 MHz grade's two levels.

* 17:00 on 25 December, commit ``b5993d7``: SIGNOFF PASS at ``sfu_tile``,
  ``sfu_tile_1200``, ``sfu_top_eco`` and ``sfu_top_1200``, and every own step
  of both grades passed, in 133 minutes. The kernel's out-of-memory killer
  stopped the ``sfu_top`` run, with three top-level runs and flat timing
  side by side; run again alone on the same build it passed
  (``release_1.3.rst``).
* 21:22 on 25 December, commit ``361a93a``: the release 1.3 run, with two
  top-level runs at a time. SIGNOFF PASS at all five levels and every own
  step passed, in 177 minutes with nothing else on the machine. The record
  it wrote equals the committed one, and the final DEFs of all five levels
  equal those of the run of 17:00 (``release_1.3.rst``).

* 12:24 on 26 December, commit ``fc4ee75``, release 1.4's run: the
  register-reset ECO on both grades' tops. SIGNOFF PASS at all five levels,
  every own step of both grades passed, in 79 minutes. The record changes
  only the two ECO levels' rows, and the layouts that the ECOs start from
  equal release 1.2's and release 1.3's (``release_1.4.rst``).

A tile from an empty build is the same at every run of the same commit and
thread count: the runs of 15:31 and 16:12 on 24 December gave an identical
tile database and equal GDS.

Continuous integration
----------------------

``.ci/run`` (``make test``) took 1,313 s (21.9 minutes) on a clean clone of
commit ``1249a09`` with an empty home folder and an empty ``build/``, at four
threads, beside the top's release run, and passed; the scan fault run there
saw all three of its bad tiles fail, the moved copy's scan input among them.
On commit ``b93eebe``, which marks release 1.0, it took 1,280 s with the
machine otherwise idle, and passed. On commit ``1b247b6``, with the tile's
own bench and the extended top bench, it took 1,599 s beside a DRC draw of
the top and the tile's ``--release`` run, and passed.
Commit ``dce8f0f`` took 1,305 s, and ``d03c8e0``, before the proof of the
tile's register copies, 1,172 s.
On commit ``8605570``, on the RTL of release 1.1, it took 1,358 s beside DRC
draws and passed. Before it, a dry run of ``5e2d6d6`` stopped at
``equivalence-tile-placed-fault``, and the later targets of ``make test``,
run in the working tree, stopped at ``scan-shift-fault``: both fault runs no
longer made a bad input on the new tile (``tools/README.rst``,
``scripts/sim_checks.mk``).

On commit ``361a93a``, with the 1,200 MHz grade's placed tile and early runs
(``make test-grade``) in ``make test``, the continuous-integration run took
1,806 s (30.1 minutes) and passed, above the 20 minutes aimed at. The
landing of ``86a8386`` took 1,276 s.

On commit ``4324842``, with the testbench of both patches through the
sign-off command's bench check and the cut sweeps with their fault run
added to ``make test``, ``.ci/run`` took 524 s (8.7 minutes) in a clean clone
with an empty home folder and an empty ``build/``, beside the ECO top's
``--release`` run, and passed.
