ECO: transfers cut by a register reset
======================================

Release 1.4 changes the register side's handshake across a register-domain
reset. In release 1.3 a READ_DATA read that ``reg_rst_n`` cut after the core
had taken it, and before ``reg_ack`` was seen, could still complete on the
register side and advance READ_SELECT (and TABLE_ADDR at a wrap), so the
master's repeat returned the next word. The change is a patch to the RTL and
the testbench (``eco/register_reset_cut.patch``), laid into the routed top of
each grade as an ECO of eight gates.

The fault
---------

The register side's synchronous reset comes from the last release flop of
``sfu_reset_sync`` and takes effect at the third ``reg_clk`` edge after the
assertion, while the pin's ``reg_ack`` is masked from the assertion on. In
those edges the synchronized acknowledge of a command still completed it,
which set the advance flag. That flag is kept across the reset on purpose,
since the master may have seen an acknowledge before it, so the address and
select moved for a transfer whose acknowledge the master never saw. A transfer
that ``reg_req`` presented in the same edges could also be served with its
acknowledge hidden.

The patch
---------

``sfu_reg_if_register`` masks the master's request (``request``) and its own
request to the core (``requesting``) with the reset synchronizer's hold, the
same output that already masks ``reg_ack`` at the pin. From the assertion on,
no transfer starts, none completes, and the request to the core falls, as it
did before. The advance flag is set at the first edge at which the pin's
acknowledge is high (``ack_q & acknowledge & hold_n``), one edge after the
command completes, instead of at the completion itself. The flag is used only
once the core's acknowledge has fallen, two or more ``reg_clk`` edges later,
so a flag that samples the reset's edge at the wrong moment settles before it
is used.

The hold falls asynchronously, so the register side's registers now take an
untimed edge. A register that takes it at the wrong moment belongs to a
transfer whose acknowledge the master never sees and repeats, or is cleared by
the synchronous reset that follows. ``scripts/check_reset_fanout.tcl`` lists
the register side as an allowed endpoint of the hold for that reason, the
constraints bound the new paths from ``reg_rst_n`` with its 5 ns maximum delay
and name them in a comment, and the sign-off runs count 722 more excepted
endpoints at each grade for them.

Tests
-----

The testbench gains ``+test=resets +sweep=cut``. It measures one undisturbed
transfer, then repeats it a whole beat of the two clocks later with
``reg_rst_n`` asserted for its minimum length at each offset from the
``reg_clk`` edge that samples ``reg_req`` up to 100 ps before the edge at
which the master saw ``reg_ack`` in the reference, in steps of 0.5 ns (0.25
ns at ``reg_clk`` 1.2 ns). It covers READ_DATA reads at word select 2
(TABLE_ADDR 0xEB, READ_SELECT 0x10) and 3 (a wrap) and TABLE_DATA3 writes.
After each cut it lets the master repeat the transfer, checks the word
returned, and reads READ_SELECT and TABLE_ADDR; a cut write is checked for an
unchanged TABLE_ADDR and then written again whole. A watcher beside each
reset fails any ``op_ready`` edge withheld later than the 4th clk edge after
``reg_rst_n`` falls (two synchronizer flops, the pending command and the
registered ``op_ready``) until the register reset ends. The bench takes at
most 12 runs, so its one new run is the sweep at clk 938 ps and ``reg_clk`` 5
ns; ``make eco-cut-sweeps`` runs the other three settings.

The first version of the sweep stopped at the pin's rise of ``reg_ack``. Three
variants of the patched RTL were run against it: without the hold in the
advance's set term, without the mask of the request to the core, and without
the mask of the master's request. All three passed it. The sweep was then
extended ahead of the core's start and past the pin's acknowledge, with the
watcher, and run again on all five RTLs:

======================================= ========== ========== ========== ==========
``+test=resets +sweep=cut``             seed 10    seed 11    seed 12    seed 13
======================================= ========== ========== ========== ==========
clk, ``reg_clk``                        938 ps,    833 ps,    938 ps,    833 ps,
                                        5 ns       5 ns       1.2 ns     1.2 ns
cases                                   186        175        135        130
RTL with the patch                      PASS       PASS       PASS       PASS
RTL of release 1.3                      FAIL       FAIL       FAIL       FAIL
no hold in the advance's set term       FAIL       FAIL       FAIL       FAIL
request to the core not masked          FAIL       FAIL       FAIL       FAIL
master's request not masked             PASS       PASS       PASS       PASS
======================================= ========== ========== ========== ==========

Without the hold in the advance's set term the first error comes at the
offset of 16.000 ns, past the pin's acknowledge at 15.945 ns and before the
master's edge. Without the mask of the request to the core the core takes a
cut command at the 5th clk edge after ``reg_rst_n`` falls. The last variant
serves a transfer in the edges before the synchronous clear with its
acknowledge hidden; the request to the core stays masked, the flags and STATUS
bit 1 are cleared by the reset, and the master's repeat writes any kept
register again with the same value, so no check at the ports tells it apart.
It is listed as a surviving variant, read as equivalent at the ports and not
proved. With the first version of the sweep, the eleven earlier bench runs
gave the same logs as with release 1.3's testbench; with the extended one,
the sign-off command's bench check passes all twelve runs at both ECO levels.
The cut sweeps of the first version failed on the RTL of release
1.3 in 74 of 88, 73 of 91, 46 of 59 and 44 of 55 cases, and the first failing
case read::

  ERROR 56467.098 ns: read-back of SRAM 0 word 000000eb part 2 is 447accc5, expected 4f056a79
  ERROR 56497.098 ns: register 08 reads 00000000, expected 00000018
  ERROR 56527.098 ns: register 03 reads 000000ec, expected 000000eb

``make eco-cut-sweeps-fault`` runs the three extra settings on the RTL
without the patch and requires each to end in a failed bench. The sign-off
command's mutant draws at both ECO levels held no mutant of the new terms
(their register-side mutants, in the address decode, the advance's step and
the read select, were all caught), so only these runs show that the tests
see the change.

The ECO
-------

``flow/sfu_top/eco_register_nets.py`` finds the request, request-to-core,
acknowledge, advance and command-code registers and the hold's cell by name in
the start layout's netlist and writes eight cells: an inverter of the hold,
an OR on each request's inverted output, and for the advance a NOR3 of the
inverted acknowledges and hold, an inverter and an OR for the command code,
an inverter of the flag and an AO22 that takes the old next state as its held
term. ``make eco-register`` runs ``flow/sfu_top/eco.tcl`` with that file on
a copy of the start layout: the sine ECO's top in the base grade, and release
1.3's top in the 1,200 MHz grade.

============================= =================== ===================
figure                        base grade          1,200 MHz
============================= =================== ===================
cells added                   8 (32 with the      8
                              sine ECO's)
cells removed, moved, resized 0, 0, 0             0, 0, 0
nets routed again             17                  18
setup through the new cells   +650.9 ps           +494.7 ps
hold through the new cells    +36.8 ps            +51.6 ps
router violations             0                   0
============================= =================== ===================

Both figures through the new cells are estimates after global routing in the
ECO script. The worst setup path through them ends at the request
synchronizer's first flop, under the one-period bound of the clock crossing.

Development runs
----------------

The machine's build folder was empty at the start, so the five released
levels were rebuilt first from ``86a8386`` (from 11:21 on 26 December, four
threads a flow). The base grade's three final DEFs equalled release 1.2's
(``make check-base-layouts``), and the 1,200 MHz tile signed off with the
figures recorded for release 1.3 (``record`` 19 of 19). The grade's two DEFs
of this rebuild are the digests in ``runs/release_1.3_layouts.sha256``, which
``make check-grade-layouts`` compares; they begin as ``release_1.3.rst``
gives release 1.3's, and its top holds release 1.3's 34,355 cells.

The first ECO named each new cell as its output net, which the sign-off
command's netlist reader refused ("Cannot add cell ... because a signal with
the same name was already created"); the cells are now numbered
(``eco_register_0`` to ``_7``). The sign-off runs of both ECO tops from 11:38
at six threads then passed every check but ``record``:

::

  FAIL  record       19 of 20 items passed, 0 s
          fail excepted_endpoints: 5667, recorded as 4945 (within 0.02)
  SIGNOFF FAIL sfu_top_eco (not signed off): 30 passed; failed: record

and 5,769 against 5,047 at ``sfu_top_1200``. Both rose by the same 722
endpoints, those of the register side that the paths from ``reg_rst_n``
through the hold now reach. The release run records the new count. Their
other figures equal release 1.3's: setup +33.0 ps and +33.3 ps, hold +10.1
ps and +8.4 ps, 111.49 mW and 121.51 mW, IR drop 0.88%, mutants 100% and
control mutants 100% at both levels.

The ECO steps of both grades passed on that build (own checks, scan shift,
reset X check, reset fanout, the net finder's fault run, the cut sweeps and
their fault run) except ``eco-check-floorplan`` at the 1,200 MHz grade:

::

  FAIL copy u_issue.lane_transcendental_q\[20\]_copy1$_DFF_P_ has another SI net than u_issue.lane_transcendental_q\[20\]$_DFF_P_
  FAIL copy u_issue.lane_transcendental_q\[24\]_copy1$_DFF_P_ has another SI net than u_issue.lane_transcendental_q\[24\]$_DFF_P_

The same two faults appear on release 1.3's routed grade top before the ECO,
on which the check had not been run (the grade ran it on the placed top only).
Repair split the net before each original's scan input between two parallel
SLVT inverters (``rebuffer14726`` and ``rebuffer14727``), and the copy's scan
input hangs behind the other one and a buffer, so the check, which followed
only buffers, saw two nets. It now follows inverters and counts them; both
ECO tops and the placed tops pass, and a copy whose scan input is moved to
the inverters' input fails with the same message. The grade's routed top
holds 78 such SLVT inverters from repair, which the dont-use list, written
for buffers, does not bar.
