Vejle-SFU specification
=======================

Vejle-SFU is the special-function unit and attribute interpolator of one GPU
processing block. It accepts one warp instruction at a time on a valid/ready
port, evaluates it in eight identical tiles (``sfu_tile``) and returns the
whole warp exactly L = 14 core cycles later. Transcendental warps use 32 FP32
lanes. Interpolation warps carry eight 2x2 quads, and each tile evaluates the
plane equation for the four pixels of its quad in one cycle. The design is
built on ASAP7 for a core clock of 938 ps (1,066 MHz) at the SS corner. A
second grade of the same block runs at 833 ps (1,200 MHz) and is given in
Speed grade 1,200 MHz.

The ports, registers and ordering rules are given in ``interface.rst``. This
document gives the function, the arithmetic that the C reference model
(``model/``) implements bit for bit, the pipeline, the floorplan and the
clocking. The RTL is equal to the model for every input, so any difference
between them is an RTL fault.

Operations
----------

========= ============================================== ==============
op_code   operation                                      class
========= ============================================== ==============
0         reciprocal, 1/x                                transcendental
1         reciprocal square root, 1/sqrt(x)              transcendental
2         base-2 logarithm                               transcendental
3         base-2 exponential                             transcendental
4         sine, argument in revolutions                  transcendental
5         cosine, argument in revolutions                transcendental
8         plane interpolation                            interpolation
others    reserved: canonical NaN in every active lane   transcendental
========= ============================================== ==============

Tile t serves lanes 4t to 4t+3 in both classes. A transcendental warp reaches
tile t as one lane per cycle for four cycles (quarter q carries lane 4t+q). An
interpolation warp gives tile t quad t, whose four operand words are A (lane
4t), B (lane 4t+1), C (lane 4t+2) and the pixel position (lane 4t+3, x in bits
15 to 0 and y in bits 31 to 16). Pixel p of quad t returns in lane 4t+p.
Lanes whose mask bit is 0 return +0. The mask has no other effect, so an
interpolation quad is evaluated whenever its tile is reached.

Number formats
--------------

Operands and results are IEEE 754 binary32 with these changes:

* an input with a zero exponent field (zero or denormal) is taken as zero of
  the same sign;
* a result below the smallest normal number is returned as zero of its sign;
* every NaN result is 0x7FC00000, whatever the input NaN.

Pixel positions x and y are unsigned fixed point with four fraction bits
(16 bits each, 0 to 4095.9375). In the rest of this document an FP32 operand
has sign s, biased exponent E and fraction m, and M = 2^23 + m is its
significand for E from 1 to 254.

Coefficient table
-----------------

The table holds 512 coefficient sets of 64 bits. Each set approximates a
function g(u) over one interval, with u in [0, 1) across the interval::

    g(u) ~ c0 * 2^-27  +  c1 * 2^-25 * u  +  c2 * 2^-25 * u^2

========== ======== ==================== ==================
field      bits     format               range
========== ======== ==================== ==================
c0         63 to 36 unsigned, 28 bits    0 to 2
c1         35 to 15 two's complement, 21 -2^-5 to 2^-5
c2         14 to 0  two's complement, 15 -2^-11 to 2^-11
========== ======== ==================== ==================

The sets are split among the functions as follows. The set index selects an
SRAM word by its upper eight bits; its low bit selects the half of the word
(bits 63 to 0 for an even index, 127 to 64 for an odd one).

========= ============================ ================================ ===============
sets      function g                   interval of set i                index bits
========= ============================ ================================ ===============
0-127     1/(1+v)                      v in [i/128, (i+1)/128)          m[22:16]
128-191   1/sqrt(1+v)                  v in [j/64, (j+1)/64), j = i-128 m[22:17]
192-255   1/sqrt(2(1+v))               v in [j/64, (j+1)/64), j = i-192 m[22:17]
256-383   log2(1+v)                    v in [j/128, (j+1)/128)          m[22:16]
384-447   2^v                          v in [j/64, (j+1)/64)            fr[22:17]
448-511   sin(pi v / 2)                v in [j/64, (j+1)/64)            w[22:17]
========= ============================ ================================ ===============

The model fits each set as the quadratic through g at the three Chebyshev
nodes of its interval, and rounds each coefficient to the nearest value of its
field. c0 of sets 0, 128, 256, 384 and 448 is then set to g at the interval's
start, so that 1/x, 1/sqrt(x) and 2^x are exact at 1, log2 at 1, and the sine
at 0.
The table image is ``tests/cases/table.hex``, which the model writes.

Argument decoding
-----------------

The feeder decodes each transcendental lane into a set index (9 bits), an
interval position dx (17 bits, u = dx / 2^17), an exponent offset K (10-bit
two's complement), a sign, a log flag and a special class. A special class
other than normal fixes the result whatever the table gives.

========= ====================== =============================================== =======================
function  special inputs         normal lanes                                    K
========= ====================== =============================================== =======================
1/x       NaN: NaN.              index = m[22:16], dx = {m[15:0], 0}, sign = s    127 - E
          inf: zero, sign s.
          zero: inf, sign s.
1/sqrt    NaN: NaN.              index = 128 + 64 (E even) + m[22:17],           -((E - 127) >>> 1)
          zero: inf, sign s.     dx = m[16:0], sign = 0
          s = 1 otherwise: NaN.
          +inf: +0.
log2      NaN: NaN.              index = 256 + m[22:16], dx = {m[15:0], 0},       E - 127
          zero: -inf.            log flag = 1
          s = 1 otherwise: NaN.
          +inf: +inf.
2^x       NaN: NaN.              X = M << (E - 127) for E >= 127, else            n (see left)
          +inf, or E >= 134      M >> (127 - E), 0 for E = 0.
          with s = 0: +inf.      Xs = X, negated when s = 1 (32 bits).
          -inf, or E >= 134      n = Xs >>> 23, fr = Xs[22:0].
          with s = 1: +0.        index = 384 + fr[22:17], dx = fr[16:0],
                                 sign = 0
sin, cos  NaN or inf: NaN.       R = (M << (E - 125)) mod 2^25 for E >= 125,      0
          sin with E = 0 and     else M >> (125 - E), 0 for E = 0.
          s = 1: zero, sign 1    R negated modulo 2^25 when s = 1.
          (release 1.2).         cosine adds 2^23 modulo 2^25.
                                 q = R[24:23], t = R[22:0], w = q[0] ? ~t : t.
                                 index = 448 + w[22:17], dx = w[16:0],
                                 sign = q[1]
reserved  every lane: NaN
========= ====================== =============================================== =======================

For the sine, R is the argument's fraction of a revolution in units of 2^-25,
so any finite argument is accepted and the shader's reduction only sets its
accuracy. The shifts of the 2^x and sine rows drop every bit shifted out.

The sine of -0 and of a negative denormal is -0, as sin(-0) is in IEEE
754-2019 clause 9.2. Such a lane reads the word of index 448, which a zero lane
does not use. Every other sine whose F is 0 gives +0 by the rule of Rounding
and range, even where that clause's sinPi gives -0, for example sin(-0.5),
sin(-1.0) and sin(-2^-126).

Polynomial evaluation
---------------------

The tile selects the set's half of the SRAM word and computes, in exact
integer arithmetic::

    sq = (dx * dx) >> 17                          17 bits
    P  = c0 * 2^15 + c1 * dx + c2 * sq            two's complement, value P * 2^-42
    P  = 0 if P < 0
    f  = P >> 13, limited to 2^30 - 1             value f * 2^-29

For log2 the result is V = K * 2^29 + f, with sign V < 0 and magnitude abs(V),
taken with X = -29 below. For the other functions the magnitude is f, the sign
is the lane's and X = K - 29.

Interpolation
-------------

Pixel p of a quad (0 to 3) lies at xp = x + 16 * (p mod 2) and
yp = y + 16 * (p / 2), each 17 bits in units of 1/16. The result is
A * xp/16 + B * yp/16 + C, computed as follows.

Special operands are settled first. Any NaN operand gives NaN. A term A * xp is
infinite when A is infinite and xp is not 0, and NaN when A is infinite and xp
is 0, and likewise for B * yp. C is a term of its own. Infinite terms of
opposite signs give NaN, otherwise any infinite term gives infinity of its
sign. A NaN term gives NaN.

The finite path forms three integer terms, each with a biased exponent:
TA = MA * xp with exponent EA, TB = MB * yp with EB, and TC = MC * 16 with
EC, where MA, MB, MC are significands (zero for a zero operand). A term is
zero when its operand is zero or its position is 0. Emax is the largest
exponent of a non-zero term, and the result is +0 when all three are zero. Each
non-zero term is aligned as::

    T' = (T * 2^10) >> (Emax - E)            0 when Emax - E >= 51

and the terms are summed with their operands' signs into S. The result has sign
S < 0, magnitude abs(S) and X = Emax - 164.

Rounding and range
------------------

The magnitude F of either class becomes an FP32 value F * 2^X as follows. F = 0
gives +0. Otherwise let p be the position of F's leading one. The biased
exponent is p + X + 127, and the fraction is the 23 bits below the leading one
(zeros fill where F has fewer bits). When p >= 24 the bit below those is the
round bit, and a round bit of 1 adds one to the fraction. A carry out of the
fraction adds one to the exponent. A biased exponent of 255 or more gives
infinity of the sign, and one of 0 or less gives zero of the sign.

Accuracy
--------

The model's own test (``make model-accuracy``) measures each function against
a double-precision reference over every exponent and a dense sweep of
fractions, and prints the largest error in units in the last place of the FP32
result (for log2 and sine also the largest absolute error, since their results
pass through zero). The figures are in ``runs/model_accuracy.rst``.

Pipeline
--------

Acceptance is the rising edge at which ``op_valid`` and ``op_ready`` are both
high. It is edge 0 in the table below. Tile stage Tk is the tile register
loaded at edge 1+k+q for quarter q, with the logic that ends there.

=============== ============================================== ==================================
edge            transcendental, quarter q                      interpolation
=============== ============================================== ==================================
0               IN holds the warp, tag, mask and opcode        same
1+q             the SRAM takes lane 4t+q's set word address,   the quad enters the band's
                the feeder's lane register takes its fields    interpolation register (edge 1)
2+q to 9+q      tile stages T1 to T8                           T1 to T8 at edges 2 to 9
10 to 12        quarters 0 to 2 wait in the gather register    three delay registers
13              OUT takes quarter 3 from the tile beside the   OUT takes the delayed results
                gathered lanes
14              the receiver samples ``res_valid``             same
=============== ============================================== ==================================

L, the number of clock cycles from the acceptance edge to the edge at which the
receiver samples ``res_valid`` high, is 14 for every operation. OUT is loaded
at edge 13, so ``res_*`` change just after it. The tile stages are balanced
at about 740 ps of logic each:

===== ============================================== ==========================================
stage transcendental lane                            interpolation quad
===== ============================================== ==========================================
T1    half select of the table word                  none
T2    dx * dx and c1 * dx in carry-save              MA * x and MB * y in carry-save, the rows
                                                      for x+1 and y+1, Emax and shift amounts
T3    carry-propagate adds                           carry-propagate adds, alignment shifts
T4    c2 * sq and c1 * dx in one carry-save tree      the three-term sum of each pixel
T5    polynomial sum                                 sign, ones' complement of a negative sum
T6    clamp and limit, log2 addition and absolute    increment that completes the magnitude,
      value                                          then lane 0 takes the evaluator's or its own
T7    leading-one detect, exponent                   same
T8    normalisation shift, rounding, range and       same
      special results
===== ============================================== ==========================================

After a transcendental warp ``op_ready`` is low for three cycles, because the
tile is busy for four. After an interpolation warp it stays high when
INTERP_LANES is 4 and is low for one cycle when INTERP_LANES is 2. The
sustained rates are therefore one interpolation warp a cycle (8 x
INTERP_LANES pixels a cycle) and 8 transcendental lanes a cycle.

A table write or read-back takes one SRAM cycle, the one after an edge at which
the issue logic withholds ``op_ready`` for it. That edge is the first at which
``op_ready`` could otherwise be high once the command is pending, so a warp
accepted before the command reads the old word and every later warp reads the
new one. The read-back register takes the selected word in the cycle after
the read. Its select is decoded beforehand into one register for each slot and
quarter, so that only the SRAMs' data crosses the die in that cycle.

Interpolation lanes
-------------------

The parameter INTERP_LANES (package ``sfu_pkg``) sets the number of pixels a
tile evaluates each cycle. Its legal values are 2 and 4, and the built value is
the default, 4, chosen from trial synthesis (``runs/trial_synthesis.rst``).
The quadratic evaluator has three multiplier arrays of 25-bit signed by 17-bit
unsigned operands: the squarer, the c1 array and the c2 array. The squarer and
the c1 array also form the products of every interpolation lane. A quad needs
only MA * x and MB * y, because the pixels at x+1 and y+1 add MA or MB times
16 as one more row of the same carry-save tree. Each lane has its own
alignment, three-term sum, normaliser and rounder, and lane 0's normaliser and
rounder also format the transcendental result. With two lanes a quad's pixel
pairs (0, 1) and (2, 3) leave T1 on consecutive edges, the collector delays the
first pair one cycle more than the second, and ready is low for one cycle
after every interpolation warp.

Planned size
------------

The plan's estimates were 24,000 cells a tile and 14,000 at the top, about
206,000 placed cells in all. The corrected planned sizes follow synthesis.

============ ======== ======== =====================================================
level        estimate planned  reason
============ ======== ======== =====================================================
``sfu_tile`` 24,000   16,300   the interpolation lanes share the evaluator's squarer
                               and c1 array, where the estimate assumed two arrays a
                               lane (16,262 synthesized, release sign-off)
``sfu_top``  14,000   22,600   the top's registers alone (IN, OUT, interpolation
                               register, delay line, gather) come to about 8,300
                               (22,572 synthesized, release sign-off)
============ ======== ======== =====================================================

The locked ``cells`` ceilings, twice each estimate, hold both levels. The
tile's outline stays the frozen 54 by 96.4 um, which the smaller netlist
fills to 59% at the final layout.

Floorplan
---------

The die is 480 by 192 um, about 2.5:1, with its long side south. It holds eight
slots of 59.9 um pitch, the 60 um of the plan on the routing grid, slot t
serving lanes 4t to 4t+3 from west to east.

* The tiles stand in one row along the north edge in orientation R0, 54 by
  96.4 um each, on a 59.9 um pitch with 5.9 um channels. Each is filled to
  58% at the final layout. All tile pins lie on the south edge, ``in_`` and
  ``out_`` on M3 and M5 in lane order, and ``coef_`` on M5 at the west end,
  above the SRAM's pin edge.
* The band below the tiles holds each slot's IN and OUT registers along the
  south edge, its feeder, collector slice and SRAM. The SRAM (16.72 by 84 um)
  stands upright in orientation MX or R180, so that its read-data pins lie at
  the north end of its pin edge and its address pins at the south end, beside
  the feeder. It lies under the west part of its tile, with its pin edge 1 um
  from the ``coef_`` pins, and at least 2 um below the tile.
* The south edge carries the operand and result pins on M5 and M7 in lane
  order, lane 0 at the west end, each lane's 32 operand bits beside its 32
  result bits, then mask, tag, opcode and handshakes at the east end. The
  register port, both clocks, both resets, ``scan_en``, ``test_mode`` and the
  scan chains are on the west edge. The north and east edges carry no pins.
* Tiles route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power.

Steering-register cloning
-------------------------

The opcode-class, quarter-select, half-select and valid registers that steer
the lane muxes are cloned by location after detailed placement, at both
levels, by ``flow/common/clone_registers.tcl``. The RTL's own copies (the
issue logic's slot copies, the feeder's class copy for each word and the
tile's class bit for each operand group) share the loads by function. The
stage shares them by place. Each level names its steering registers by
instance-name patterns (``CLONE_REGISTERS`` in its ``config.mk``).

For each register the stage reads its sinks, which are the input pins behind
its buffer tree, the box that they span and the worst setup slack through its
output, from placed parasitics and the level's SDC. A register is split when
one of the following holds:

* its sinks number more than 32;
* its sinks fall into two groups whose centres lie at least 15 um and twice
  the wider group's radius apart, with at least 4 sinks in each;
* its slack is within 25 ps of the stage's worst slack and it has at least 8
  sinks spread over 15 um or more.

The sinks are split by two-means clustering where they lie apart and by
bisection at the median of the longer side while a group holds more than 32.
The buffer tree of a split register is removed, the original keeps the group
nearest to it, and each other group gets a clone at its centroid. Slew and
capacitance are then repaired and the placement legalized. A register without
a reason to split is left as it is, and the report gives its figures.

A clone is the original's cell on the original's D, CLK, SE and SI nets, so it
holds the same value in function and shift modes. Its QN drives the same
inverted sense as the original's, so no sink changes polarity. The scan chain
runs through the original alone, and the floorplan check holds every clone
(``_copyN``) off the chains and to its original's input nets. At the top,
whose chains are linked again after the clock tree, each clone takes its
original's scan input once more; hold repair may then buffer the two inputs
apart, and the scan trace counts a clone off the chain where the same chain
net reaches it and its original through buffers with the same polarity. The
top reads its SDC again before the stage, since the SDC read at synthesis
predates the scan flops and would time the chain outputs in functional
mode. Registers
behind a clock gate have no reset and are never cloned, since a clone would
differ from its original until the gate first opens. The report of each level
(``clone_tile.rpt``, ``clone_top.rpt`` in the level's reports folder) lists
every steering register before the stage and every copy after it.

A copy powers up apart from its original, so a layout that holds copies is
proved equal to the RTL from reset (``rst_n`` low for two cycles) rather than
from power-up, with each copy named beside its original in the proof's hints.
A layout without copies is still proved from power-up.


Clocking
--------

``clk`` (938 ps) clocks the datapath, the issue logic and the core side of the
register handshake. ``reg_clk`` (5 ns) clocks the register port and the
register file and is asynchronous to ``clk``. The only signals that cross are
the command request and acknowledge, each through a two-flop synchronizer
(``sfu_sync``), the command word, which the register side holds stable while
the request is high, the read-back word, which the core holds stable while the
acknowledge is high, and the enable bit shown in the status register.

``clk`` enters at the west edge and runs unloaded to the centre of the band,
where a balanced tree of equal branches reaches one tap for each slot. Each tap
drives its tile's clock pin and the slot's registers, so that every IN and OUT
register lies within 30 ps of the mean arrival. The SRAM's clock is taken about
40 ps ahead of the feeder's registers to cover its 50 ps input hold at FF.

Resets
------

``rst_n`` resets the core domain and ``reg_rst_n`` the register domain. Both
are active low, asserted asynchronously and released through their domain's
reset synchronizer (``sfu_reset_sync``). The synchronizer's two async-clear
flops give an output that falls as soon as the reset is asserted. That output
gates ``op_ready`` and ``res_valid`` (core) and ``reg_ack`` (register side) at
the pins, and on the register side also masks the master's request and the
request to the core. It then passes two more flops without reset, and the
last of these drives the synchronous reset of every other flop in the domain,
so that every flop leaves reset on the same timed edge.

A core reset drops every warp in flight, holds ``op_ready`` and ``res_valid``
low from the moment it is asserted, clears the enable bit, and clears the core
side of the register handshake except its acknowledge. A command that the
register side is still requesting and that has not been acknowledged runs
again once the reset ends. Every command is idempotent, so the table keeps its
contents and a repeated read returns the same word. A command acknowledged
before the reset stays done, so it never runs again after the register side
has moved on to the next address. The tables are never cleared by either
reset.

A register-domain reset drops the request to the core as soon as it is
asserted, and from then on the register side neither starts nor completes a
transfer. It clears the acknowledge, STATUS bit 1 and the flags that mark the
table address and data words as written. It does not clear the table address,
the data words or the read selection, which the core may still be reading for
a command that it has already taken. The address and the read selection
advance for a table command only at a ``reg_clk`` edge at which ``reg_ack`` is
high, so a transfer cut before the master can see its acknowledge leaves them
unchanged. Warps keep flowing.

============= ============================================== ==========================================
reset         minimum length                                 reason
============= ============================================== ==========================================
``rst_n``     2 ``clk`` cycles, no condition on              the async flops clear at once and the
              ``reg_clk``                                    synchronous reset then lasts 4 edges
``reg_rst_n`` 4 ``reg_clk`` cycles, and at least 12 ``clk``  a command that the core has taken
              cycles                                         completes and raises its acknowledge
                                                             before the register side leaves reset
============= ============================================== ==========================================

Scan and clock gating
---------------------

Every flop is a scan flop on a chain except the reset synchronizers' flops and
the first stages of the two-flop synchronizers. Chains do not mix clock
domains. Each tile has two chains, which the top threads into its sixteen
``clk`` chains (``scan_in[15:0]``, ``scan_out[15:0]``, chain 2t+k through tile
t's chain k and then slot t's band registers). Chain 16 holds the register
domain. In ``shift`` both clocks run at 10 ns and ``scan_en`` and
``test_mode`` are 1. ``test_mode`` makes each reset synchronizer pass its
reset pin straight through, so that test patterns control the resets. In
``func`` both are 0. The selection between pin and synchronizer is built from
kit cells (an inverter and an AND-OR gate, ``sfu_reset_select``), so that
synthesis cannot fold it into a gate whose consensus term leaves a path from
the pin while ``test_mode`` is 0: in ``func`` the pin reaches only the
synchronizer's async-clear flops.

Data registers of each pipeline stage are clocked through ``sfu_clock_gate``,
enabled by the stage's valid bit, with ``scan_en`` as test enable. Where one
operation class alone reads a register, the class bit joins the enable. The
tile's T1 thus has a quad register for interpolation and a lane register with
the selected half of the table word for transcendental items, and its T2 has
a copy of the first product rows for the evaluator beside the lanes' rows, so
that the logic of one class holds still while the other runs. The quad
register keeps the last quad through transcendental items, which is safe
because only the lanes read it and they load only after a quad. Each table
SRAM's clock is gated by its enable (``sfu_table_ram``), so that it is
clocked only for a transcendental lane or a table command, and it holds its
read word in between as before. The
exception is each slot's IN register, whose gate opens in every cycle in which
a warp could be accepted (the slot's copy of the ready register), so that
``op_valid`` need not cross the die to reach it. A word loaded there without a
warp is never read, since the lane and interpolation registers take IN only
in the cycles after an acceptance. Valid bits,
counters and every other control register are never behind a gate, and gated
registers carry no reset, because a gate that is closed during reset would keep
them from seeing it.

Power
-----

The design has one supply, VDD and VSS. Each table SRAM is counted at the
requirement's 4 mW, and sign-off adds the kit model's clock-pin energy
(1.345 pJ an edge, about 2.9 mW for an SRAM clocked in every cycle) on top.
Power and IR drop are therefore over-stated against the requirements, and both
stay estimates. The rest comes from the testbench's sustained workload run on
the final netlist.
Of the 2.5% static drop allowed on each rail, the tile is given 0.7% and the top
1.8%. The tile's drop is taken from its M6 pins. The top's is taken from feed
points that stand for the SM grid's bumps, one per rail every 50 um on the M9
straps in rows 50 um apart, the two rails offset by 25 um
(``signoff/sfu_top.sources.toml``, written by ``make feed-points``).

The top's grid is sized for the workload's sustained stream, 129 mW at 0.7 V,
or 185 mA on each rail. The eight tiles draw 80 mA of it through their M6 pins,
the eight SRAMs 81 mA through their M4 pins, and the top's own cells 23 mA,
densest in the IN and OUT register rows along the south edge. Each bump then
feeds about 5 mA into its 50 um square, and the top's 1.8% is 12.6 mV. The
stream of release 1.1 draws 111.5 mW from the same grid, which drops
0.56% on VDD and 0.89% on VSS.

A mesh of straps of width w at a pitch p for each rail has a sheet resistance
of 0.40 ohm x p / w on M8 and M9, and a bump's current I spreads through it
with a drop of about I x Rs / 2 pi x ln(50 um / w). Straps of 1.6 um at
10.8 um (2.7 ohm a square) lose about 7 mV that way, over half of the share.
With the deck's widest strap, 2 um, at a pitch of 6 um for each rail (the
two rails with the 1 um spacing of wide metal between them), the sheet falls to
1.2 ohm a square and the drop to about 3 mV. The rails, 18 nm wide on M1 and
M2 (28 ohm/um together), carry each cell's current along the row to the next
M5 strap of their net, and each M2 to M5 stack (3, 2 and 2 cuts, about
20 ohm) carries the current of one rail segment. A strap pitch of 2.7 um on
M5 quarters the rail's drop and halves each stack's current against 5.4 um.

===== ======== =========== ==========================================
layer width    pitch       joined to
===== ======== =========== ==========================================
M1/M2 0.018 um 0.54 um     M5 at every crossing
M5    0.12 um  2.7 um      M6, the SRAMs' M4 pins
M6    0.288 um 5.4 um      M7
M7    0.544 um 10.8 um     M8, the tiles' M6 pins (cut pitch 0.078 um)
M8    2.0 um   6.0 um      M9 (cut pitch 0.114 um)
M9    2.0 um   6.0 um      the bumps
===== ======== =========== ==========================================

Pitches are for each rail, and VDD and VSS straps alternate.

Speed grade 1,200 MHz
---------------------

A second grade of the block serves laptops with LPDDR5X-9600 memory. In them
the shader clock is the memory's command clock, 9,600 MT/s divided by eight,
so ``clk`` runs at 1,200 MHz and its period is 833 ps. The SM sees the same
block as the base grade, with the same function and a latency of 14 cycles.
The outline (tile 54 by 96.39 um, top 480 by 192 um), the pins and their
order, the clocks, the resets, the modes (``func``, ``shift``), the 17 scan
chains and the port delays in ps are those of the base grade. Setup is timed at SS (0.63 V, 100 C) and hold at FF,
with 5% OCV, 28 ps of setup uncertainty and 8 ps of hold uncertainty, as in
the base grade.

================= ==========================================================
level             contents
================= ==========================================================
``sfu_tile_1200`` module ``sfu_tile`` from the unchanged RTL, laid out at
                  833 ps in the base grade's outline and pin placement
``sfu_top_1200``  module ``sfu_top`` laid out from the RTL with
                  ``eco/sine_negative_zero.patch`` applied, with
                  ``eco/register_reset_cut.patch`` laid in as an ECO, its
                  eight tiles being ``sfu_tile_1200``
================= ==========================================================

============================ ========== =========
figure                       base grade 1,200 MHz
============================ ========== =========
``clk``, functional mode     938 ps     833 ps
``reg_clk``, functional mode 5 ns       5 ns
both clocks, shift mode      10 ns      10 ns
operand input delay          375 ps     375 ps
result output delay          420 ps     420 ps
register port, each way      2.5 ns     2.5 ns
stream power goal, top       116.3 mW   126.9 mW
stream power goal, tile      6.46 mW    6.91 mW
============================ ========== =========

The top's goal is release 1.1's goal of 116.3 mW with all but the SRAMs' 32 mW
scaled by 1,200/1,066. The tile's goal is set so that the parts add up to the
top's. Eight tiles at 6.91 mW (55.3 mW), the SRAMs' Liberty power and the
top's own cells of release 1.1's run (21.4 and 13.8 mW, ``runs/power.rst`` and
``runs/top_signoff.rst``) scaled the same way (24.1 and 15.5 mW), and the
SRAMs' 32 mW come to 126.9 mW.

The IR-drop shares (0.7% in the tile, 1.8% at the top), the routing layers,
the SLVT limit, the stage balance (90 ps), the limit of 32 loads on a control
register, the tile's utilization (58%) and the channels between tiles (at
most 12 um) are those of the base grade. The testbench runs with
``+period_ns=0.833`` at both of the grade's levels, so that the stream power
is taken at 1,200 MHz. Its default is 0.938 ns.

Budgets at 833 ps
~~~~~~~~~~~~~~~~~

The base grade's figure is given in parentheses.

============= ===============================================================
item          budget
============= ===============================================================
input path    833 - 375 - 28 = 430 ps from an operand pin to its IN register
              (535 ps). The operand inputs' hold buffers, about 60 ps each at
              FF whatever the period, take roughly 100 ps of it at SS.
output path   833 - 420 - 28 = 385 ps from the OUT register to the pin
              (490 ps).
reset gate    The path from ``rst_n`` to ``op_ready`` and ``res_valid`` is
              bounded by one period less the output delay, 833 - 420 =
              413 ps (518 ps). It measured 463 ps in release 1.0's run and
              396 ps in release 1.1's (``runs/top_signoff.rst``), so the
              synchronizer, the gates and their route across the band are
              placed for the bound.
SRAM address  The feeder's argument decode (about 20 logic levels) to the
              SRAM's address pins was the top's worst placed path at 938 ps,
              -10.7 ps on ideal clocks (top placement of 22:47 on 23
              December, ``runs/top_placement.rst``), so it starts about
              115 ps short at 833 ps. The SRAM clock's lead over the feeder
              is taken from this path and given to the read path. The lead is
              kept at the least value that the SRAM's 50 ps input hold at FF
              needs, and SLVT and sizing go to the decode first.
SRAM read     218 ps of access with the 10% derate, the wire to the tile's
              ``coef_`` pins and the tile's input register, in 833 ps plus
              the lead.
tile stage    833 - 28 ps, less the scan flop's clock-to-output and setup,
              with 5% OCV, leaves about 650 ps of logic at SS (740 ps).
              Stages T2 to T8 of release 1.2's tile, which is release 1.1's,
              need 859 to 907 ps at SS (release 1.1's run,
              ``runs/tile_signoff.rst``), so each must gain 26 to 74 ps, 3%
              to 8% of its path's delay, from SLVT and sizing.
hold          SLVT and upsizing make paths faster at FF, so hold repair
              grows. The base grade's top was released with 5,090 hold
              buffers against an aim of 3,000 (release 1.1's layout, which
              release 1.2's ECO keeps). The grade reports its count by class
              at the clock tree and after global routing against the same
              aim.
============= ===============================================================

Tile partition budgets at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile's constraints (``constraints/sfu_tile.sdc``) budget the outside part
of each tile port path as a fixed delay of the band, the SRAM or the top's
reset buffering. These delays stay the same in ps, so the tile's own share
shrinks by 105 ps. The share is the period less the outside delay and the
28 ps of setup uncertainty.

========================================= ======= ============== ============== =========================
port                                      outside tile at 938 ps tile at 833 ps tile's part of the path
========================================= ======= ============== ============== =========================
``in_valid``, ``in_interp``, ``in_data``  350 ps  560 ps         455 ps         from the port to T1
``coef_data``                             350 ps  560 ps         455 ps         from the port to T1
``out_data``                              400 ps  510 ps         405 ps         from the T8 clock edge to
                                                                                the port
``rst_n``                                 450 ps  460 ps         355 ps         the tile's reset fan-out
                                                                                to its control flops
========================================= ======= ============== ============== =========================

The scan ports are timed in shift mode at 10 ns and keep their budgets.

Threshold voltage
~~~~~~~~~~~~~~~~~

SLVT cells make up at most 25% of each level's cells, counted for each level
apart. They enter only through the layout's setup repair, which swaps the
threshold voltage of cells on paths that fail at SS. The grade's flow bars
SLVT buffers and flops from every repair, so no hold buffer and no repair
buffer is SLVT. Flops and the clock tree are meant to stay LVT, the first
threshold voltage named in the flow, as in the base grade, so that the tile's
insertion delay and clock-to-output track the base grade's views and the
top's tree balances against them. The tile and every clock tree keep to
this, but the top's repair still set 29 of its 8,351 flops to SLVT past the
list (``runs/grade_1200.rst``, SLVT flops). Synthesis of the grade maps to LVT and RVT at 833 ps
and leaves SLVT to the layout, which sees the wires.

An SLVT cell must not sit on a path whose hold slack at FF is under 15 ps,
the flow's hold margin of 10 ps and the 5 ps by which flat timing reads hold
inside a tile worse than the tile alone. After the clock tree and again after
global routing, the flow returns any such cell to LVT, keeps it there, and
repairs timing around it. The project's check ``slvt_hold`` holds each routed
level to this rule and to the absence of SLVT buffers.

Building the grade
~~~~~~~~~~~~~~~~~~

The grade's settings come through its own configuration files
(``flow/sfu_tile_1200/config.mk``, ``flow/sfu_top_1200/config.mk``,
``signoff/sfu_tile_1200.toml`` and ``signoff/sfu_top_1200.toml``). The
constraints of both grades read the period from ``SFU_CLK_PS``, which is 938
unless set and which the grade sets to 833. ``make GRADE=1200 TARGET`` builds
a target of the grade with the base grade's rules and the grade's settings
and build folders (``flow/grade_1200.mk``). Scripts common to both grades read
variables that default to the base grade's behaviour, so the base grade's
layouts stay as released, which ``make check-base-layouts`` compares with
release 1.2's. ``make check-grade-layouts`` compares the grade's layouts
before its ECO with release 1.3's.

RTL freeze
----------

The RTL is frozen at commit 24609d0 ("Keep the core's command acknowledge
through a core reset"). Both levels were laid out from it and run through the
sign-off command. A later change of ``rtl/`` needs a reason from a run
report, a review finding or a failing test, recorded in ``runs/`` or
``doc/design_review.rst``.

Changes after the freeze, each with the report that called for it (records in
``runs/rtl_changes.rst``):

================================ ============================================
change                           report
================================ ============================================
IN gates open on the slot's      sign-off of the top, setup at SS: -45.2 ps
ready copy alone                 from ``op_valid`` to ``u_feeder_0``'s IN gate
reset selection of kit cells     sign-off of the top, crossings: ``rst_n``
(``sfu_reset_select``)           reached the synchronous resets and the tiles
read-back select decoded into    sign-off of the top, setup at SS: -45.0 ps on
a register for each slot         the read-back select to ``read_word_q``
================================ ============================================

``rtl/``, ``model/``, the testbench and the vectors are those of release 1.1,
and ``make`` still rebuilds release 1.1 from them. Two patches carry the later
changes of function. ``eco/sine_negative_zero.patch`` gives the sine of -0
(Argument decoding) in the feeder's argument decode (``sfu_feeder_decode``),
the model, the testbench and the vectors. ``eco/register_reset_cut.patch``
gives the register side's handshake across a register-domain reset (Resets)
in ``sfu_reg_if_register`` and the testbench. ``make eco-top`` applies the
first to a copy of the sources in ``build/eco/src``, and ``make eco-register``
the second to a copy of that one in ``build/eco_register/src``, whose model and
RTL implement this specification. Both are ECOs on the routed top, and the
tiles do not change.
