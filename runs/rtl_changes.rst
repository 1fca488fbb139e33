RTL changes after the freeze
============================

The first whole sign-off of the top (layout of 02:00 on 24 December, frozen
RTL at 24609d0) failed two checks, and flat timing of the top with the tiles'
netlists failed on a third path. Each cause was in the RTL, and each was
changed there.

Functional setup at SS, ``op_valid`` to the IN gates
----------------------------------------------------

::

  FAIL  slack        41 of 42 items passed
        fail setup/func/SS: -0.045181 ns (at least 0), op_valid to
        u_feeder_0.u_in_gate.u_icg/ENA; 23 of 19849 endpoints miss

``op_valid`` enters at the east end and reached the enable of every slot's
IN clock gate, the westmost 420 um away. The gates' clocks arrive ahead of
their registers, so the enable had less than the planned 300 ps (m2). Each
IN gate now opens on its slot's copy of the ready register alone. A word
loaded there in a ready cycle without a warp is never read, because the lane
and interpolation registers take IN only in the cycles after an acceptance.
``op_valid`` now reaches only the issue logic at the east end.

Read-back select across the die
-------------------------------

The same run missed setup by 45.0 ps on ``command_select_q`` to
``read_word_q``, and flat timing by 46.8 ps: the select travelled from the
core side to the 32-to-1 read multiplexer spread over the eight SRAMs, and
the data then travelled back. The select is now decoded into one register for
each slot and quarter, loaded every cycle. The select is taken at the start
of a command, at least three edges before its read, so the copies are
settled by then, and only the SRAMs' data crosses the die in the read cycle.
A first version added a register stage for each slot instead, and the bench
failed it: the read-back acknowledge then rose 18.0 ns after the request was
sampled, against the 16.1 ns that the interface allows at a 1.2 ns register
clock (``test=resets``, seed 9).

Reset crossing of ``rst_n``
---------------------------

::

  FAIL  crossings    8 of 10 items passed
        fail reset/rst_n: rst_n reaches u_tile_0.rst_n, which is no flip-flop,
        ... and 152 more

Synthesis had mapped each reset synchronizer's test-mode selection into an
OA222 whose consensus term keeps a path from the reset pin with ``test_mode``
at 0. The selection is now an inverter and an AO22 from the kit, instantiated
in ``sfu_reset_select``, so that with ``test_mode`` at 0 the pin reaches only
the synchronizer's clear. Synthesis now warns that a change of ``test_mode``
reaches the tiles' reset pins along two paths of opposite sense. The tiles
sample that pin on the clock, and ``test_mode`` is static within a mode, so
the warning is left standing.

A mutant of the new cells survived the bench (``test_mode`` held at 0 on the
core's hold select), because no warp ran in test mode. The directed run now
runs a plan of warps with ``test_mode`` at 1.

Synthesis of the changed top
----------------------------

The top synthesizes to 22,588 cells, 8,323 of them registers, against
22,359 cells from the RTL of 22:47 on 23 December (``trial_synthesis.rst``).
The RTL changed in several steps between the two, and the difference was not
broken down by change. The tile's RTL is unchanged, and its netlist (15,974
cells) with it.

Stage balance of the tile
-------------------------

The tile passed stage balance only with timing repair held 90 ps short of
the period on every stage. With an ordinary repair margin of 10 ps the
routed tile failed (``make own-stage-balance``, layout of 09:25 on
24 December):

::

  T5           312      31.7     906.3  u_poly.t5_fraction[10]$_DFF_P_/D
  T6           266      91.1     846.9  u_format_shared.t6_magnitude[32]$_DFF_P_/D
  T7           160      61.0     877.0  g_format[1].u_format.t7_exponent[8]$_DFF_P_/D
  T8           128     124.1     813.9  u_format_shared.t8_result[8]$_DFF_P_/D
  T8 needs 813.9 ps, 92.4 ps less than the slowest stage

T6 and T8 held less logic than repair ever had to work on, so their paths
kept the small, slow cells that synthesis chose for area, and their figures
followed the placement rather than the logic (``tile_signoff.rst``). Logic
was moved into both, so that their paths are built to the period like those
of the other stages:

================ ============================================ ============================================
stage            before                                       after
================ ============================================ ============================================
T5, evaluator    polynomial sum, clamp and limit              polynomial sum
T5, lanes        magnitude by flip and increment              ones' complement (flip) and the carry bit
T6, evaluator    log2 addition, absolute value                clamp and limit, log2 addition, absolute
                                                              value
T6, lanes        lane 0 takes the evaluator's or its own      increment that completes the magnitude,
                                                              then lane 0's choice
T7, formatters   leading-one detect, normalisation shift,     leading-one detect, exponent; the
                 exponent                                     magnitude and shift count are kept
T8, formatters   rounding, range and special results          normalisation shift, rounding, range and
                                                              special results
================ ============================================ ============================================

Every moved register keeps its stage's prefix (``t5_flipped``,
``t5_negative``, ``t5_polynomial``, ``t7_magnitude``, ``t7_shift``). The
latency stays 14 cycles. A first version moved only the last three places of
the shift into T8 and the clamp into T6, and its routed tile at a 10 ps
margin was worse, with T6 at 792.3 ps and T8 at 806.7 ps against 905.5 ps
(layout of 09:34 on 24 December): the added logic was again built from the
smallest cells.

The tile now synthesizes to 16,262 cells, 3,098 of them registers, and
2,377.3 um2, against 15,974 cells, 2,956 registers and 2,314.1 um2
(``trial_synthesis.rst``). The 142 new registers are the formatters' wider
T7 (58 bits in place of 24, in each of four), one carry bit in each lane and
the evaluator's two clamp bits. The outline stays at 54 x 96.39 um, so the
estimated utilization at the final layout rises from 58.0% to 59.7%.

Checks on this RTL: the testbench at both levels
(``signoff run signoff/sfu_tile.toml --only lock,design,bench`` and the same
for ``sfu_top``) and the equivalence of the synthesized tile and its RTL
(``make equivalence-tile``, EQUIVALENT). The top's mutants were not rerun.

Stream power
------------

The breakdown of the release's stream power (``power.rst``) showed three
places where the tile and the table SRAMs spend power that the function does
not need:

* The tile's input register and T2 products were clocked at every valid
  cycle, and 85% of the edges of ``t1_data`` and up to 80% of those of the T2
  registers left them unchanged. The second product rows and ``t2_c_fraction``
  serve only the lanes.
* In transcendental work the lanes' logic kept toggling (1.02 mW of the
  segment's 6.20 mW), because it hangs on ``t1_data`` and on the T2 rows that
  the evaluator shares with the lanes.
* Each SRAM was clocked at every cycle, and its kit model charges the clock
  edge whether or not ``ce_in`` is high (3.17 mW on the 13.8% of edges that
  read nothing).

The tile's T1 now has a quad register (``t1_quad``), loaded for an
interpolation quad, and a lane register (``t1_lane``) with the selected half of
the table word (``t1_c0``, ``t1_c1``, ``t1_c2``), loaded for a transcendental
lane. The half select moves from T2 into the load of T1, which halves the
coefficient register and drops ``t1_half``. The quad register keeps the last
quad through transcendental items, which only the lanes read, and the lanes
load only after a quad. In T2 the evaluator takes its own copy of the first
rows (``t2_square_*``, bits 33 to 0 of the squarer's row, and
``t2_linear_*``), gated by ``trans_start``, while the lanes' rows and
``t2_c_fraction`` are gated by ``lane_start``. Each class's logic thus starts
at registers that hold still while the other class runs. ``sfu_table_ram``
gates the SRAM's clock by its enable, so that the SRAM is clocked only for a
transcendental lane or a table command. The SRAM holds its read word while
``ce_in`` is low, so the read data are unchanged.

=============================== ============== ==================
tile                            release        this RTL
=============================== ============== ==================
synthesized cells               16,262         16,575
registers                       3,098          3,213
synthesized area um2            2,377.3        2,429.4
clock gates                     34             36
=============================== ============== ==================

The new registers are the evaluator's copy of the first rows (152 bits less
constants) against 64 coefficient bits and ``t1_half`` dropped. On the first
layouts of this RTL (tile and top flows of 02:36 and 02:51 on 25 December,
build in the working tree) the tile's stream power is 5.53 mW against 7.18 mW,
with its lanes at 0.26 mW each against 0.49 mW, the input register at 0.48 mW
against 0.87 mW and the T2 products at 1.61 mW against 1.92 mW (``python3
scripts/power/breakdown.py --level tile`` on that run's power check). The
SRAMs' Liberty power at the top falls from 24.72 to 21.43 mW.

Checks on this RTL: the testbench at both levels (``make bench``: lock,
design, bench and coverage of ``sfu_top``, lock, design and bench of
``sfu_tile``, all passing), the equivalence of the synthesized tile and its
RTL (``make equivalence-tile``, EQUIVALENT), the tile's whole sign-off on its
first layout (every check but ``record`` passing, which compares with the
release's figures; setup +35.6 ps, hold +8.7 ps) and ``make own-checks`` on
both first layouts (all passing; stage balance within 47.7 ps of the slowest
stage against the 90 ps limit, so 42.3 ps in hand). The final figures are
those of the clean run in ``release_1.1.rst``.
