Release 1.4
===========

Release 1.4 lays the register-reset change (``eco/register_reset_cut.patch``)
into the routed tops of both grades and leaves the tiles and release 1.1's
top as released. The change, its tests and the runs that decided them are in
``eco_register_reset.rst``.

Clean run
---------

``make signoff SIGNOFF_RECORD=--record`` ran in a fresh clone of commit
``fc4ee75`` with an empty ``build/`` and with an empty ``HOME``, from 12:24 to
13:43 on 26 December (79 minutes), beside four DRC draws of the grade's ECO
top on the development build for the first 33 minutes. It ended with "every
sign-off step passed": SIGNOFF PASS at all five levels, and every own step of
both grades passed, the fault runs included. This is release 1.4's run.

================================ =========== ======= ==========================================
step                             ended       result  note
================================ =========== ======= ==========================================
both tiles, to GDS and views     12:24       done
both tops, to GDS and views      12:30       done    the grade's with its ECO and views
sign-off ``sfu_tile``            12:39       PASS    27 checks passed
sign-off ``sfu_tile_1200``       12:39       PASS    27 checks passed
both ECOs on the base top        12:41       done    the sine ECO, then the register ECO
``check-base-layouts``           12:41       passed  the three DEFs equal release 1.2's
base grade's own steps           12:41-13:09 passed  every one, the fault runs and the ECO
                                                     steps included
grade's own steps                13:09-13:25 passed  every one, ``check-grade-layouts`` and
                                                     the ECO steps included
sign-off ``sfu_top``             13:15       PASS    29 checks passed
sign-off ``sfu_top_1200``        13:17       PASS    30 checks passed
sign-off ``sfu_top_eco``         13:43       PASS    30 checks passed, after ``sfu_top``
================================ =========== ======= ==========================================

The record that the five runs wrote changes only the rows of the two ECO
levels (``runs/signoff.csv``, committed in ``4324842``): excepted endpoints
5,667 and 5,769 (4,945 and 5,047 in release 1.3), the cells of the
reference synthesis with both patches (22,331 and 22,225), and the cell area
and wire length of the eight new cells. The tiles' and release 1.1's top's
rows are unchanged. ``make check-base-layouts`` found the base grade's three
DEFs equal to release 1.2's, and ``make check-grade-layouts`` the grade's two
start DEFs equal to those of ``runs/release_1.3_layouts.sha256``, whose
digests begin as release 1.3's run gave them (tile ``03a4845a...``, top
``aca6b826...``, ``release_1.3.rst``). Both ECO tops' final DEFs equal those
of the development build of 11:37 (base ``2f996cf5...``, grade
``afd5582e...``), on which the DRC draws of ``drc_coverage.rst`` ran.

================================ ============= =============== ================
figure                           ``sfu_top``   ``sfu_top_eco`` ``sfu_top_1200``
                                 (release 1.1) (release 1.4)   (release 1.4)
================================ ============= =============== ================
setup slack at SS                +34.9 ps      +33.0 ps        +33.3 ps
hold slack at FF                 +10.1 ps      +10.1 ps        +8.4 ps
power, stream at TT              111.52 mW     111.49 mW       121.51 mW
static IR drop, worst rail       0.89%         0.88%           0.88%
cells added by the ECOs          --            32              8
nets routed again                --            97              18
placed cells                     35,160        35,192          34,363
mutants, all and control         100%, 100%    100%, 100%      100%, 100%
DRC, judged markers              0             0               0
================================ ============= =============== ================

Release runs
------------

``signoff run --release`` ran on the same build at both levels that changed.
``sfu_top_1200`` passed from 13:18 to 13:46 (31 items, SIGNOFF PASS),
beside the end of the clean run; ``sfu_top_eco`` passed from 13:49 to 14:12
(31 items, SIGNOFF PASS), beside the hand-off and a continuous-integration
run. Their figures equal the clean run's.

Hand-off
--------

``make handoff`` ran on the same build after the record was committed and
pulled into the clone (checkout ``4324842``), from 13:49 to 13:52 (3 minutes
11 seconds). Its manifest names the four databases (the base grade's tile
and register-ECO top, the grade's tile and register-ECO top) and checkout
``4324842`` with nothing uncommitted, and lists 42 files in the four folders.
All eight SDC read-backs passed::

  read back sfu_top func: 2 clocks, worst slack max 25.3, worst slack min 10.5, 0 loaded drivers without parasitics, 0 messages from the SDC: PASS
  read back sfu_top shift: 2 clocks, worst slack max 511.4, worst slack min 10.7, 0 loaded drivers without parasitics, 0 messages from the SDC: PASS
  read back sfu_top func: 2 clocks, worst slack max 24.8, worst slack min 8.9, 0 loaded drivers without parasitics, 0 messages from the SDC: PASS
  read back sfu_top shift: 2 clocks, worst slack max 336.4, worst slack min 8.9, 0 loaded drivers without parasitics, 0 messages from the SDC: PASS

(the base grade's top, then the grade's).

Not run
-------

The tiles and release 1.1's top did not change, so no ``--release`` run was
made at ``sfu_tile``, ``sfu_top`` or ``sfu_tile_1200``; their clean-run
sign-off passed with the figures of release 1.3's record.
