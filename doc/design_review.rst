Design review
=============

The plan was read against the requirements by engineers who had no part in it,
each working concrete cases through it. Every fault they could show is listed
below with the fix that the specification now carries and the test or run that
shows it closed. A second reading of the plan added the cases D1 to D3, and the project's own
checks found D4 and D5 in the RTL. Bench
runs are named by their plusargs (``test=NAME``). Runs are recorded in
``runs/``.

Serious
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - case
     - failing case
     - fix
     - test or run
   * - R1
     - With two interpolation lanes, warps accepted on consecutive edges both
       need the tree's first stage at once, and the rate falls to 16 pixels a
       cycle against 32.
     - At two lanes the pixel pairs enter T1 on consecutive edges, ready is
       low for one cycle after every interpolation warp, and the collector
       aligns the pairs. The interpolation rate is 8 x INTERP_LANES, and the
       lane count is chosen from trial synthesis at 2 and 4.
     - ``test=workload`` (``ipa_pixels_per_cycle`` against 8 x
       INTERP_LANES, ready pattern from the parameter),
       ``runs/trial_synthesis.rst``
   * - R2
     - Interpolation reached OUT one edge before the last transcendental
       quarter, and sharing the gather register let an interpolation warp and
       the next transcendental warp overwrite each other's lanes.
     - A gather register for quarters 0 to 2 and a separate three-stage
       interpolation delay line, OUT selecting by class, L = 14 for every
       operation.
     - ``test=classes`` (class changes at the first ready edge both ways and
       a random mix, latency asserted for every warp)
   * - R3
     - A table read-back found no SRAM cycle under a transcendental stream.
     - A read-back withholds one acceptance like a write and uses the SRAM
       cycle that frees.
     - ``test=tables`` (writes and read-backs during a transcendental
       stream, ``reg_ack`` within its bound), two seeds
   * - R4
     - A core reset between the synchronized request and the acknowledge
       replayed a table write with cleared address and data.
     - The register file lives in the register domain, every command is
       self-contained and idempotent, and ``reg_rdata`` loads once when the
       synchronized acknowledge rises.
     - ``test=resets +sweep=rst_n`` (``rst_n`` at minimum length at eight
       offsets in every ``clk`` cycle of a table write and of a read-back,
       then all 256 words of every SRAM read back)
   * - R5
     - ``op_ready`` and ``res_valid`` stayed high for up to a cycle after
       ``rst_n`` fell, so a warp could be accepted and dropped.
     - Both are gated at the pin by the reset synchronizer's asynchronously
       asserted output. The path is bounded in the constraints.
     - ``test=resets`` (``rst_n`` at random offsets with ``op_valid``
       streaming)
   * - R6
     - A clock trunk from the west edge spread the slot taps by up to 400 ps
       against 30 ps allowed at port registers.
     - ``clk`` runs unloaded to the band's centre and a balanced tree reaches
       one tap per slot.
     - Arrival spread of the IN and OUT registers in the top's routed layout
       and the ``clocks`` item of its sign-off (``runs/top_signoff.rst``)
   * - R7
     - A stage budget of 830 ps left too little for the scan flop and the
       derate.
     - 740 ps of logic per stage, eight tile stages, L = 14 at the ports.
       T6 and T8 carry enough logic to be built to the period like the
       other stages, which keeps the routed tile's stages within 24 ps of
       each other at a 10 ps repair margin.
     - ``make own-stage-balance`` on the routed tile
       (``runs/tile_signoff.rst``)
       (``runs/tile_placement.rst``)
   * - R8
     - The locked cell counts are twice the estimates, so the size bar sits
       at three times them.
     - None. The counts are estimates and the bar guards only against a
       runaway netlist. The measured counts are reported against the
       estimates.
     - ``size`` item of each level, ``runs/trial_synthesis.rst``
   * - D1
     - A register-domain reset during a pending table write cleared the
       address and data words that the core was still to use, and the core
       then wrote zeros into word 0 of every SRAM.
     - The table address, data words and read selection have no reset and
       change only while the handshake is idle. ``reg_rst_n`` clears only the
       request and flags, and its minimum length covers a command that the
       core has already taken.
     - ``test=resets +sweep=reg_rst_n`` (``reg_rst_n`` in every ``clk``
       cycle of a table write, then word 0 and the written word read back)
   * - D2
     - A TABLE_DATA3 write held across a register-domain reset became a table
       write of three zero words to word 0.
     - Flags cleared by ``reg_rst_n`` record writes of the address and data
       words 0 to 2. A TABLE_DATA3 write with a flag missing is acknowledged
       without a command and sets STATUS bit 1.
     - ``test=resets +sweep=reg_rst_n`` (held request across ``reg_rst_n``,
       STATUS bit 1, word unchanged)
   * - D3
     - The asynchronously asserted synchronizer output fed the synchronous
       reset logic of the table-write controls untimed, so a reset near an
       edge could leave the write enable set and its address cleared.
     - That output only gates ``op_ready``, ``res_valid`` and ``reg_ack``.
       Two further flops without reset drive every synchronous reset, timed
       as a normal path, in both domains.
     - ``make check-reset-fanout``: the asynchronous output of each
       synchronizer reaches only those gates and the first release flop in the
       synthesized top, and the check fails on a netlist with that output
       wired into ``u_issue.ready_q``. Zero-delay simulation cannot show
       this case.

   * - D4
     - With both resets asserted together, the core left reset three
       ``reg_clk`` edges before the register side cleared its request, and
       took a request left over from power-up, so the enable bit could end
       set or unknown.
     - The register side's request is gated by its reset synchronizer's
       asynchronous output, so it falls as soon as ``reg_rst_n`` is
       asserted. The request goes to a synchronizer, so no timed path is
       added.
     - ``make reset-xcheck`` (four-state run of the synthesized top, both
       resets at minimum length), which failed before the fix
   * - D5
     - A core reset in the cycle after a table write cleared the core's
       acknowledge. The register side had already seen it and advanced
       TABLE_ADDR, and the request still in the synchronizer started the
       command again at the new address, so the word was stored twice.
     - The core's acknowledge keeps its value through a core reset, so a
       finished command stays done and an unfinished one still runs again.
     - ``test=resets +sweep=rst_n``, which failed before the fix

Minor
-----

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - case
     - failing case
     - fix
     - test or run
   * - m1
     - The input budget was given as 490 ps.
     - 938 - 375 - 28 ps leaves 535 ps.
     - Constraints (``constraints/``)
   * - m2
     - The path from ``op_valid`` to the IN clock gates had no budget.
     - The first sign-off of the top missed it by 45.2 ps, since the gates'
       clocks arrive ahead of their registers. The IN gates now open on the
       slot's copy of the ready register alone, and ``op_valid`` reaches only
       the issue logic at the east end.
     - Setup at SS in the top's sign-off (``runs/top_signoff.rst``),
       ``test=workload`` and ``test=classes`` (warps after random ``op_valid`` gaps)
   * - m3
     - Clock gates closed during reset kept gated valid flops from seeing it.
     - Valid and control flops are never gated, and gated data registers
       carry no reset.
     - Random-start gate-level runs (``gatesim`` of both sign-offs),
       ``make reset-xcheck``, one ``res_valid`` per acceptance in every bench
       run
   * - m4
     - The SRAM's 50 ps input hold at FF would need about 5,500 hold buffers.
     - The SRAM clock is taken about 40 ps early.
     - FF hold on SRAM pins in the top's routed layout and sign-off
       (``runs/top_signoff.rst``)
   * - m5
     - The top's own registers come to about 8,000, above the 14,000-cell
       estimate's share.
     - IN holds the accepted warp, and the planned size follows trial
       synthesis.
     - ``runs/trial_synthesis.rst``
   * - m6
     - A table write in the bubble cycle after a transcendental warp collided
       with quarter 2's read.
     - The write uses the SRAM cycle that a withheld acceptance frees.
     - ``test=tables`` (a write pending exactly when ``op_ready`` returns)
   * - m7
     - ``coef_`` pins on M3 above the SRAM could not be reached.
     - ``coef_`` pins on M5 beside the SRAM's pin edge, 2 um between SRAM and
       tile.
     - The top's detailed route and the ``routing`` and ``drc`` items of its
       sign-off (``runs/top_signoff.rst``)

Speed grade 1,200 MHz
---------------------

The section Speed grade 1,200 MHz of the specification was read in the same
way, against the requirements and the run records of the released design, by
an engineer who had no part in it, with every budget recomputed at 833 ps.
The specification was then fixed. The grade's runs are to be recorded in
``runs/grade_1200.rst``.

Serious
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - case
     - failing case
     - fix
     - test or run
   * - G1
     - The first plan scaled the port delays with the period, to 333 ps in
       and 373 ps out (375 and 420 ps times 833/938). The requirements give
       375 and 420 ps as fixed figures, so the scaled ones eased them.
     - The grade keeps 375 and 420 ps, which leaves 430 ps for the input
       path and 385 ps for the output path.
     - The ``op_*`` and ``res_*`` port-budget items of ``sfu_top_1200``'s
       sign-off, in both modes (``runs/grade_1200.rst``)
   * - G2
     - The path from ``rst_n`` to ``op_ready`` and ``res_valid`` must fit in
       833 - 420 = 413 ps. It crosses the band, and it measured 463 ps on
       release 1.0's layout and 396 ps on release 1.1's.
     - A budget row for the reset gate, and the synchronizer, the gates and
       their route placed for the bound in the grade's floorplan.
     - ``make own-reset-gate`` at 833 ps on the grade's routed top, in the
       clean run (``runs/grade_1200.rst``)
   * - G3
     - The SRAM clock's lead was counted only as a gain to the read path. It
       is taken from the address path, through the feeder's argument decode
       of about 20 levels, which was the top's worst placed path at 938 ps
       (-10.7 ps on ideal clocks) and starts about 115 ps short at 833 ps.
       The lead cannot go below what the SRAM's 50 ps input hold at FF
       needs.
     - A budget row for the address path, the lead kept at the least value
       that the SRAM's input hold needs, and SLVT and sizing given to the
       decode first.
     - Placed timing of the SRAM address path class at SS before the clock
       tree. After the tree, the lead at FF and the SRAM input hold with no
       hold buffer on an SRAM pin. The address and read paths met at SS
       after routing (``runs/grade_1200.rst``)

Moderate
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - case
     - failing case
     - fix
     - test or run
   * - G4
     - The hold aim assumed that SLVT and upsizing would ease hold repair.
       They make paths faster at FF, so they need more hold delay, and the
       operand inputs' hold buffers (about 60 ps each at FF) take about
       100 ps of the 430 ps input path at SS.
     - No hold buffer is SLVT, the hold buffers are counted in the input
       budget, and the count is reported by class at the clock tree and
       after global routing against the aim of 3,000.
     - The hold-buffer count by class at the clock tree and after global
       routing in the grade's top record, and setup of the operand input
       class at SS after repair (``runs/grade_1200.rst``)
   * - G5
     - Eight tiles at a goal of 7.27 mW, with the SRAMs' Liberty power and
       the top's own cells scaled from release 1.1, came to 129.8 mW against
       the top's goal of 126.9 mW.
     - The tile's goal is 6.91 mW, so that the parts add up to the top's
       goal.
     - The ``power_mw`` goals of both of the grade's levels, with the
       testbench at ``+period_ns=0.833`` (``runs/grade_1200.rst``)
