Stream power
============

Stream power is taken at TT over the sustained stream of the testbench's
workload run. The goals, set for release 1.1 at 10% below release 1.0's
figures, are 6.46 mW for the tile and 116.3 mW for the top with its tiles and
SRAMs, and they hold for release 1.2.

The figures of release 1.2 are those of its clean ``make signoff`` (10:49 on
25 December, commit ``04847f0``, ``release_1.2.rst``), with the streams that
the run recorded in ``signoff.csv``. The tile and release 1.1's top run
release 1.1's bench, whose stream lasts from 35,130 to 37,799 ns (2,845
cycles of 0.938 ns) and holds 320 interpolation, 360 transcendental and 300
mixed warps. The ECO's top runs the patched bench, whose mixed segment holds
313 warps, and its stream lasts from 35,130 to 37,834 ns.

=============== ============ ================== ===========
level           stream power stream, ns         mixed warps
=============== ============ ================== ===========
``sfu_tile``    5.53 mW      35,130 to 37,799   300
``sfu_top``     111.52 mW    35,130 to 37,799   300
``sfu_top_eco`` 111.49 mW    35,130 to 37,834   313
=============== ============ ================== ===========

No breakdown was made on release 1.2's run (see Release 1.2 below). The
breakdown that follows reads the power run of release 1.0's design, the clean
``make signoff`` of commit ``2193464`` (22:27 on 24 December), whose power
figures equal release 1.0's release run: tile 7.18 mW, top 129.2 mW. That run
takes the TT corner and the activity of the same stream, from 35,130 to
37,799 ns, since release 1.1 keeps release 1.0's bench.

Each instance of ``power/instances.tsv`` is classed by its name and Liberty
cell. As in the report, each tile at the top counts with its own run's
7.177 mW, and each SRAM with its Liberty power and the 4 mW of
``power.macro_mw``. A flop's clock-pin part is the internal energy of its
cell's clock pin in Liberty, at the report's clock slew and with each state of
the cell's pins weighted by their duty in ``activity.tcl``, once for each
rising edge (half the toggles of CK). The rest of the flop's power is its data
part. Synthesis buffers and inverters are the BUF and INV cells with flat
names, and port buffers are the ``input``, ``output`` and scan port buffers.
Setup repair also counts the ``remap`` cells, which are logic gates rather
than buffers.

A flop, clock gate or macro belongs to the unit that its name gives. Every
other cell is shared equally among the units whose registers, macro pins or
output ports it reaches forward through combinational cells, so a clock
buffer goes to the units of the flops it clocks. At the tile, ``t1_valid``
and ``t1_interp`` count as control, the input register is ``t1_data``,
``t1_coef`` and ``t1_half`` with their clock gate, and the T2 products carry
the array and reduce logic ahead of them. At the top, the register port
includes both reset synchronizers, and the cells that drive the tiles' and
SRAMs' pins count with the tiles and SRAMs. An edge is idle when the flop's
Q (or QN) does not change on it. An SRAM's idle edges are those beyond
the cycles in which its ``ce_in`` is high, counted by its duty.
The power of idle edges is the clock-pin part times the share of idle edges.
Register groups merge lanes, slots and feeders (``[*]``, ``_*``).

Tile, release 1.0
-----------------

=============================== ===== =======
class                           mW    share %
=============================== ===== =======
clock tree buffers              0.981 13.7
clock gates                     0.029 0.4
flop clock pins                 1.731 24.1
flop data                       1.148 16.0
combinational logic             2.189 30.5
synthesis buffers and inverters 0.364 5.1
setup repair (rebuffer, remap)  0.385 5.4
port buffers                    0.131 1.8
hold buffers                    0.218 3.0
total                           7.177 100.0
=============================== ===== =======

The classes add to 7.177 mW, and the report gives 7.177 mW. Flop clock pins
take 1.19 fJ an edge on average at 26 ps of clock slew. For the 23 flops whose
inputs and output never toggle, this estimate is 100.6% of the internal power
that the run gives them.

====================== ===== ============ ======== ============= ======== =======
unit                   flops own cells mW logic mW clock tree mW total mW share %
====================== ===== ============ ======== ============= ======== =======
input register         259   0.480        0.235    0.158         0.872    12.1
T2 products            353   0.706        1.015    0.196         1.918    26.7
evaluator              352   0.643        0.420    0.216         1.279    17.8
lane 0                 353   0.130        0.302    0.040         0.472    6.6
lane 1                 353   0.134        0.323    0.036         0.493    6.9
lane 2                 353   0.128        0.326    0.039         0.494    6.9
lane 3                 353   0.131        0.341    0.038         0.510    7.1
shared formatter       172   0.339        0.224    0.101         0.664    9.3
formatter 1            170   0.054        0.029    0.021         0.105    1.5
formatter 2            170   0.054        0.036    0.021         0.111    1.6
formatter 3            170   0.054        0.032    0.028         0.114    1.6
control                41    0.055        0.004    0.086         0.145    2.0
scan outputs           0     0.000        0.001    0.000         0.001    0.0
unattributed (0 cells)                    0.000                  0.000    0.0
total                  3099                                      7.177    100.0
====================== ===== ============ ======== ============= ======== =======

================ ===== ===================== ================== ====== ==================
unit             flops clocked edges a cycle idle edges a cycle idle % idle clock pins mW
================ ===== ===================== ================== ====== ==================
input register   259   256.6                 190.8              74.3   0.243
T2 products      353   349.7                 252.3              72.1   0.325
evaluator        352   303.3                 194.8              64.2   0.245
lane 0           353   45.5                  25.1               55.0   0.031
lane 1           353   45.5                  25.2               55.2   0.032
lane 2           353   45.5                  25.1               55.2   0.031
lane 3           353   45.5                  25.4               55.7   0.032
shared formatter 172   170.4                 118.3              69.4   0.151
formatter 1      170   21.9                  12.4               56.7   0.016
formatter 2      170   21.9                  12.4               56.8   0.016
formatter 3      170   21.9                  12.5               57.1   0.016
control          41    41.0                  40.0               97.5   0.052
all flops        3099  1,368.9               934.2              68.2   1.189
================ ===== ===================== ================== ====== ==================

================================ ===== ===================== ================== ====== ==================
register group                   flops clocked edges a cycle idle edges a cycle idle % idle clock pins mW
================================ ===== ===================== ================== ====== ==================
``t1_data``                      128   126.8                 107.3              84.6   0.140
``t1_coef``                      128   126.8                 81.9               64.6   0.101
``t2_b_carry``                   83    82.2                  66.0               80.3   0.086
``t2_a_carry``                   82    81.2                  64.5               79.4   0.084
``t2_a_sum``                     82    81.2                  51.4               63.3   0.065
``t2_b_sum``                     83    82.2                  49.2               59.8   0.062
``u_format_shared.t6_magnitude`` 53    52.5                  37.3               71.0   0.048
``u_format_shared.t7_magnitude`` 52    51.5                  36.3               70.5   0.047
``u_poly.t4_quadratic_carry``    45    38.8                  30.9               79.7   0.040
``u_poly.t4_quadratic_sum``      45    38.8                  24.2               62.4   0.030
================================ ===== ===================== ================== ====== ==================

Tile by segment, release 1.0
----------------------------

=============================== ====== ============= ============== =====
unit or class                   stream interpolation transcendental mixed
=============================== ====== ============= ============== =====
window ns                       2,669  287           1,338          980
input register                  0.872  0.882         0.876          0.889
T2 products                     1.918  2.235         1.873          1.928
evaluator                       1.279  0.134         1.451          1.410
lane 0                          0.472  1.864         0.268          0.327
lane 1                          0.493  1.845         0.293          0.357
lane 2                          0.494  1.880         0.287          0.355
lane 3                          0.510  1.840         0.310          0.381
shared formatter                0.664  0.725         0.657          0.673
formatter 1                     0.105  0.709         0.012          0.044
formatter 2                     0.111  0.761         0.011          0.046
formatter 3                     0.114  0.740         0.018          0.051
control                         0.145  0.145         0.142          0.152
scan outputs                    0.001  0.001         0.001          0.001
unattributed                    0.000  0.000         0.000          0.000
total mW                        7.177  13.761        6.198          6.614
clock tree buffers              0.981  1.702         0.882          0.918
clock gates                     0.029  0.047         0.023          0.026
flop clock pins                 1.731  3.430         1.497          1.579
flop data                       1.148  2.755         0.874          0.996
combinational logic             2.189  3.687         1.985          2.065
synthesis buffers and inverters 0.364  0.743         0.304          0.339
setup repair (rebuffer, remap)  0.385  0.873         0.310          0.348
port buffers                    0.131  0.305         0.105          0.117
hold buffers                    0.218  0.220         0.217          0.225
=============================== ====== ============= ============== =====

================= ====== ============= ============== =====
logic of unit, mW stream interpolation transcendental mixed
================= ====== ============= ============== =====
input register    0.235  0.215         0.236          0.243
T2 products       1.015  1.240         0.978          1.020
evaluator         0.420  0.099         0.468          0.462
lane 0            0.302  0.811         0.234          0.248
lane 1            0.323  0.803         0.257          0.276
lane 2            0.326  0.847         0.253          0.276
lane 3            0.341  0.820         0.272          0.298
shared formatter  0.224  0.238         0.221          0.231
formatter 1       0.029  0.224         0.000          0.010
formatter 2       0.036  0.275         0.000          0.013
formatter 3       0.032  0.249         0.000          0.011
control           0.004  0.005         0.002          0.006
scan outputs      0.001  0.001         0.001          0.001
================= ====== ============= ============== =====

Top, release 1.0
----------------

==================================================== ====== =======
class                                                mW     share %
==================================================== ====== =======
clock tree buffers                                   2.68   2.1
clock gates                                          0.09   0.1
flop clock pins                                      2.80   2.2
flop data                                            2.25   1.7
combinational logic                                  1.70   1.3
synthesis buffers and inverters                      0.69   0.5
setup repair (rebuffer, remap)                       1.50   1.2
slew and length repair (load_slew, max_length, wire) 2.49   1.9
port buffers                                         0.36   0.3
hold buffers                                         0.47   0.4
SRAMs, Liberty                                       24.72  19.1
SRAMs, macro_mw                                      32.00  24.8
tiles, own runs                                      57.42  44.5
total                                                129.16 100.0
==================================================== ====== =======

The classes add to 129.16 mW, and the report gives 129.16 mW. Flop clock pins
take 1.19 fJ an edge on average at 33 ps of clock slew. For the 278 flops
whose inputs and output never toggle, this estimate is 101.9% of the internal
power that the run gives them.

======================= ===== ============ ======== ============= ======== =======
unit                    flops own cells mW logic mW clock tree mW total mW share %
======================= ===== ============ ======== ============= ======== =======
issue                   704   0.74         0.26     0.54          1.53     1.2
feeders                 2411  1.84         1.97     0.80          4.60     3.6
collector               4905  2.39         2.15     0.78          5.32     4.1
register port           322   0.18         0.74     0.26          1.17     0.9
SRAMs                   0     56.72        1.13     0.22          58.07    45.0
tiles                   0     57.42        0.92     0.04          58.38    45.2
scan outputs            0     0.00         0.05     0.00          0.05     0.0
unattributed (14 cells)                    0.04                   0.04     0.0
total                   8342                                      129.16   100.0
======================= ===== ============ ======== ============= ======== =======

=================== ===== ===================== ================== ====== ==================
unit                flops clocked edges a cycle idle edges a cycle idle % idle clock pins mW
=================== ===== ===================== ================== ====== ==================
issue               704   363.1                 246.1              67.8   0.31
feeders             2411  779.8                 447.0              57.3   0.56
collector           4905  929.1                 512.0              55.1   0.65
register port       322   131.9                 131.9              100.0  0.18
all flops           8342  2,203.9               1,337.0            60.7   1.71
SRAM clock pins (8)       8.0                   1.1                13.8   3.17
=================== ===== ===================== ================== ====== ==================

======================================================== ===== ===================== ================== ====== ==================
register group                                           flops clocked edges a cycle idle edges a cycle idle % idle clock pins mW
======================================================== ===== ===================== ================== ====== ==================
``u_collector.gen_slot[*].out_q``                        1024  352.7                 216.4              61.3   0.28
``u_feeder_*.in_data_q``                                 1024  356.6                 178.5              50.1   0.22
``u_feeder_*.lane_q``                                    256   220.6                 136.6              61.9   0.17
``u_collector.gen_slot[*].gen_gather[*].gather_q``       768   165.5                 87.4               52.8   0.11
``u_issue.gen_stage[*].mask_q``                          416   143.3                 82.6               57.6   0.10
``u_collector.gen_slot[*].delay_third_q``                1024  132.1                 66.7               50.5   0.08
``u_collector.gen_slot[*].delay_second_q``               1024  132.1                 66.7               50.5   0.08
``u_collector.gen_slot[*].gen_four_lanes.delay_first_q`` 1024  132.1                 66.7               50.5   0.08
``u_feeder_*.interp_q``                                  1024  132.1                 66.2               50.1   0.08
``u_feeder_*.tile_interp_q``                             43    43.0                  41.8               97.3   0.05
======================================================== ===== ===================== ================== ====== ==================

Power the function does not need
--------------------------------

In release 1.0's run most clock edges at the registers change nothing. At the
tile 68% of the flops' edges are idle, which costs 1.19 of the 1.73 mW of flop
clock pins, besides the 0.98 mW clock tree that drives them. The input
register and the T2 products are clocked at every valid cycle, since their
gates open on ``in_valid`` and ``t1_valid``, yet 85% of the edges of
``t1_data`` and 80% of those of the T2 carry registers leave them unchanged.
At the top 61% of the edges are idle (1.71 of 2.80 mW), most of them at the
collector's output registers and the feeders' input registers, and the
register port's flops change on none of theirs.

Logic of one operation class toggles while the other runs. In the
transcendental segment the four lanes still take 1.16 mW, 1.02 mW of it in
their logic, although their registers are gated. That logic hangs on
``t1_data`` and the T2 products, which load at every valid cycle. The second
row of T2 products (bits 42 to 83 of ``t2_a_sum``, ``t2_a_carry``,
``t2_b_sum`` and ``t2_b_carry``, the products at x + 16 and y + 16) serves
only the lanes. Split off from the T2 products by the same attribution on the
transcendental run, its registers, reduce logic and clock take a further
0.93 mW there. With the lanes that is 2.1 mW of the segment's 6.20 mW. The
formatters of lanes 1 to 3 and the evaluator are quiet when their class is
idle, since their logic starts at gated registers. The interpolation segment
runs at 13.76 mW because four lanes and four formatters each work at every
cycle, but it is only 11% of the stream.

At the top the tiles and SRAMs take 90% of the power. Each SRAM's kit model
charges 1.345 pJ at every clock transition, 2.87 mW at 1,066 MHz, whether or
not ``ce_in`` is high. It is low at 13.8% of the edges, which read nothing
and cost 3.17 mW, while the 32 mW of ``power.macro_mw`` does not depend on
activity. Slew and length repair takes 2.49 mW in 7,938 buffers. Of this,
1.09 mW ends at the collector (0.94 mW of it on the tiles' results), 0.46 mW
at the tiles' pins, and 0.47 mW carries the read data of all eight SRAMs to
the register port's table read-back multiplexer, which reads nothing during
the stream. Fourteen leaf buffers of the clock tree drive no load (the
unattributed 0.04 mW).

Segment runs
------------

The segment figures come from analysis runs, not sign-off. Each was
``signoff run sfu_tile.SEGMENT.toml --only power -j 1 --out
/var/cache/vejle-sfu/power_analysis/SEGMENT``, the three side by side, and
each passed its power check (SIGNOFF PARTIAL) in 15 to 16 minutes. Each
configuration is a copy of ``signoff/sfu_tile.toml`` whose ``[files]`` name
the clean build's synthesized netlist, DEF and GDS, and whose include names a
copy of ``signoff/sfu_tile.limits.toml`` with numeric ``from_ns`` and
``to_ns``. They ran in an export of commit ``2193464``, since the checkout
holds later RTL edits that the bench would otherwise have read. Their
``final.v`` is the clean build's.

The boundaries follow tile 0's inputs. An RTL simulation of the same workload
run, with the bench unchanged and a probe module that printed each change of
``u_tile_0``'s ``in_valid`` and ``in_interp``, gave the same stream figures
and put the tile's first valid edge at 35,146.391 ns, 17.5 cycles into the
window. ``in_valid`` then stays high for 2,819 edges: 320 interpolation
cycles, 1,440 transcendental ones (360 warps of 4) and 1,059 mixed ones
(300 warps at 9.069 lanes a cycle). The duty of ``in_valid`` in the clean
run's ``activity.tcl`` gives the same 2,819 cycles, and the probe saw the 78
toggles and 367 high cycles of ``in_interp`` that it gives. Each window starts
14 cycles (the latency) after its segment's first edge and ends half a cycle
before the next segment's first edge. Edges are counted from the tile's first
valid edge.

============== ============== ======================== ======
segment        edges          window ns                cycles
============== ============== ======================== ======
interpolation  14 to 319      35,159.054 to 35,446.082 306
transcendental 334 to 1,759   35,459.214 to 36,796.802 1,426
mixed          1,774 to 2,818 36,809.934 to 37,790.144 1,045
============== ============== ======================== ======

The windows hold 2,777 of the stream's 2,845 cycles, and weighted by their
length they give 7.19 mW against the stream's 7.18 mW. The top was not run
by segment. Glitches are not counted, since the activity comes from a run
without cell delays, and the equal split of shared cells among units is a
convention, not a measurement.

The tables were written by ``python3 scripts/power/breakdown.py
--signoff-dir /var/cache/vejle-sfu/clean3_build/signoff --level both
--segment interpolation=/var/cache/vejle-sfu/power_analysis/interpolation
--segment transcendental=/var/cache/vejle-sfu/power_analysis/transcendental
--segment mixed=/var/cache/vejle-sfu/power_analysis/mixed``. All figures are
estimates, because the SRAM model is abstract. Each SRAM counts its kit
model's clock energy on top of the requirement's 4 mW.

Release 1.1
-----------

The same generator read the power run of the clean ``make signoff`` of
04:15 on 25 December (commit ``d25f4d3``), on the RTL and flow of release
1.1 (``rtl_changes.rst``, Stream power; ``top_signoff.rst``, Release 1.1
run). The segment runs were not repeated.

================================ ============ ============ =======
figure, mW                       release 1.0  release 1.1  change
================================ ============ ============ =======
tile                             7.177        5.533        -22.9%
tile input register              0.872        0.479        -45%
tile T2 products                 1.918        1.611        -16%
tile lanes, four                 1.969        1.032        -48%
tile flop clock pins             1.731        1.311        -24%
tile clock tree                  0.981        0.815        -17%
top                              129.16       111.52       -13.7%
eight tiles                      57.42        44.27        -23%
SRAMs, Liberty                   24.72        21.43        -13%
top slew and length repair       2.49         0.08         -97%
================================ ============ ============ =======

The tile's idle clock edges fell from 934 to 670 a cycle, and the lanes'
logic from 1.29 to 0.43 mW. The SRAMs' clock pins now take an edge only in
the cycles in which ``ce_in`` is high. The top's setup repair rose from 1.50
to 2.25 mW, since the crosstalk buffers had also served as repeaters on the
long nets into the tiles.

Tile, release 1.1
~~~~~~~~~~~~~~~~~

=============================== ===== =======
class                           mW    share %
=============================== ===== =======
clock tree buffers              0.815 14.7
clock gates                     0.031 0.6
flop clock pins                 1.311 23.7
flop data                       0.969 17.5
combinational logic             1.624 29.3
synthesis buffers and inverters 0.266 4.8
setup repair (rebuffer, remap)  0.241 4.4
port buffers                    0.112 2.0
hold buffers                    0.164 3.0
total                           5.533 100.0
=============================== ===== =======

The classes add to 5.533 mW, and the report gives 5.533 mW. Flop clock pins
take 1.19 fJ an edge on average at 27 ps of clock slew. For the 22 flops whose
inputs and output never toggle, this estimate is 100.6% of the internal power
that the run gives them.

====================== ===== ============ ======== ============= ======== =======
unit                   flops own cells mW logic mW clock tree mW total mW share %
====================== ===== ============ ======== ============= ======== =======
input register         223   0.226        0.183    0.070         0.479    8.7
T2 products            503   0.427        1.068    0.116         1.611    29.1
evaluator              352   0.637        0.410    0.211         1.257    22.7
lane 0                 353   0.116        0.109    0.033         0.257    4.7
lane 1                 353   0.116        0.104    0.039         0.259    4.7
lane 2                 353   0.115        0.109    0.038         0.261    4.7
lane 3                 353   0.113        0.107    0.035         0.255    4.6
shared formatter       172   0.342        0.220    0.108         0.670    12.1
formatter 1            170   0.055        0.034    0.028         0.117    2.1
formatter 2            170   0.054        0.033    0.021         0.109    2.0
formatter 3            170   0.055        0.029    0.023         0.107    1.9
control                41    0.055        0.003    0.092         0.150    2.7
scan outputs           0     0.000        0.001    0.000         0.001    0.0
unattributed (0 cells)                    0.000                  0.000    0.0
total                  3213                                      5.533    100.0
====================== ===== ============ ======== ============= ======== =======

================ ===== ===================== ================== ====== ==================
unit             flops clocked edges a cycle idle edges a cycle idle % idle clock pins mW
================ ===== ===================== ================== ====== ==================
input register   223   98.4                  57.5               58.5   0.071
T2 products      503   176.3                 121.2              68.8   0.155
evaluator        352   303.3                 194.8              64.2   0.246
lane 0           353   45.5                  25.1               55.0   0.032
lane 1           353   45.5                  25.2               55.2   0.032
lane 2           353   45.5                  25.1               55.2   0.032
lane 3           353   45.5                  25.4               55.7   0.032
shared formatter 172   170.4                 118.3              69.4   0.151
formatter 1      170   21.9                  12.4               56.7   0.016
formatter 2      170   21.9                  12.4               56.8   0.016
formatter 3      170   21.9                  12.5               57.1   0.016
control          41    41.0                  40.0               97.5   0.052
all flops        3213  1,037.3               669.8              64.6   0.852
================ ===== ===================== ================== ====== ==================

================================ ===== ===================== ================== ====== ==================
register group                   flops clocked edges a cycle idle edges a cycle idle % idle clock pins mW
================================ ===== ===================== ================== ====== ==================
``u_format_shared.t6_magnitude`` 53    52.5                  37.3               71.0   0.048
``u_format_shared.t7_magnitude`` 52    51.5                  36.3               70.5   0.047
``u_poly.t4_quadratic_carry``    45    38.8                  30.9               79.7   0.040
``t2_linear_carry``              42    36.2                  29.6               81.7   0.039
``t2_square_carry``              34    29.3                  23.9               81.5   0.031
``u_poly.t4_quadratic_sum``      45    38.8                  24.2               62.4   0.030
``t2_linear_sum``                42    36.2                  22.4               61.8   0.028
``u_poly.t3_linear``             42    36.2                  21.9               60.6   0.027
``t2_square_sum``                34    29.3                  17.6               60.0   0.022
``u_format_shared.t8_result``    32    31.7                  17.6               55.5   0.022
================================ ===== ===================== ================== ====== ==================

Top, release 1.1
~~~~~~~~~~~~~~~~

==================================================== ====== =======
class                                                mW     share %
==================================================== ====== =======
clock tree buffers                                   2.85   2.6
clock gates                                          0.18   0.2
flop clock pins                                      2.82   2.5
flop data                                            2.41   2.2
combinational logic                                  1.88   1.7
synthesis buffers and inverters                      0.63   0.6
setup repair (rebuffer, remap)                       2.25   2.0
slew and length repair (load_slew, max_length, wire) 0.08   0.1
port buffers                                         0.35   0.3
hold buffers                                         0.38   0.3
SRAMs, Liberty                                       21.43  19.2
SRAMs, macro_mw                                      32.00  28.7
tiles, own runs                                      44.27  39.7
total                                                111.52 100.0
==================================================== ====== =======

The classes add to 111.52 mW, and the report gives 111.52 mW. Flop clock pins
take 1.19 fJ an edge on average at 33 ps of clock slew. For the 274 flops
whose inputs and output never toggle, this estimate is 101.9% of the internal
power that the run gives them.

======================= ===== ============ ======== ============= ======== =======
unit                    flops own cells mW logic mW clock tree mW total mW share %
======================= ===== ============ ======== ============= ======== =======
issue                   718   0.79         0.22     0.58          1.58     1.4
feeders                 2409  1.92         1.97     0.79          4.68     4.2
collector               4905  2.43         1.37     0.90          4.71     4.2
register port           322   0.18         0.22     0.31          0.70     0.6
SRAMs                   0     53.51        1.04     0.13          54.68    49.0
tiles                   0     44.27        0.74     0.05          45.05    40.4
scan outputs            0     0.00         0.02     0.00          0.02     0.0
unattributed (36 cells)                    0.10                   0.10     0.1
total                   8354                                      111.52   100.0
======================= ===== ============ ======== ============= ======== =======

=================== ===== ===================== ================== ====== ==================
unit                flops clocked edges a cycle idle edges a cycle idle % idle clock pins mW
=================== ===== ===================== ================== ====== ==================
issue               718   377.1                 258.3              68.5   0.33
feeders             2409  777.8                 445.1              57.2   0.56
collector           4905  929.1                 512.0              55.1   0.65
register port       322   131.9                 131.9              100.0  0.18
all flops           8354  2,215.9               1,347.2            60.8   1.72
SRAM clock pins (8)       6.9                   0.0                0.0    0.00
=================== ===== ===================== ================== ====== ==================

======================================================== ===== ===================== ================== ====== ==================
register group                                           flops clocked edges a cycle idle edges a cycle idle % idle clock pins mW
======================================================== ===== ===================== ================== ====== ==================
``u_collector.gen_slot[*].out_q``                        1024  352.7                 216.4              61.3   0.28
``u_feeder_*.in_data_q``                                 1024  356.6                 178.5              50.1   0.22
``u_feeder_*.lane_q``                                    256   220.6                 136.6              61.9   0.17
``u_collector.gen_slot[*].gen_gather[*].gather_q``       768   165.5                 87.4               52.8   0.11
``u_issue.gen_stage[*].mask_q``                          416   143.3                 82.6               57.6   0.10
``u_collector.gen_slot[*].delay_third_q``                1024  132.1                 66.7               50.5   0.08
``u_collector.gen_slot[*].delay_second_q``               1024  132.1                 66.7               50.5   0.08
``u_collector.gen_slot[*].gen_four_lanes.delay_first_q`` 1024  132.1                 66.7               50.5   0.08
``u_feeder_*.interp_q``                                  1024  132.1                 66.2               50.1   0.08
``u_issue.lane_interp_q``                                43    43.0                  41.1               95.5   0.05
======================================================== ===== ===================== ================== ====== ==================

These tables were written by ``python3 scripts/power/breakdown.py
--signoff-dir BUILD/signoff --level both`` on that run's build.

Release 1.2
-----------

The generator was not run on release 1.2's run, so the tables of release 1.1
above are the latest breakdown. In release 1.2's run the tile and release
1.1's top gave release 1.1's figures, 5.53 mW and 111.52 mW, on release 1.1's
bench. The ECO's top took 111.49 mW on the patched bench, 0.03 mW below
release 1.1's top, with 24 added cells and 13 more mixed warps in a stream
35 ns longer. Its power was not split by class or unit, and the segment runs
were not repeated.
