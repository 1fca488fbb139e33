Vejle-SFU interface
===================

This is what is seen at the ports and registers of ``sfu_top`` and at the
ports of the hardened tile ``sfu_tile``. The arithmetic is given in the
Vejle-SFU specification.

Top-level ports
---------------

================ ===== ====== ========= ===================================================
port             dir   width  clock     meaning
================ ===== ====== ========= ===================================================
``clk``          in    1      --        core clock, 938 ps
``rst_n``        in    1      async     core reset, active low
``op_valid``     in    1      clk       a warp is offered
``op_ready``     out   1      clk       the unit accepts a warp at this edge
``op_code``      in    4      clk       operation
``op_tag``       in    8      clk       warp tag, returned unchanged
``op_mask``      in    32     clk       active lanes
``op_data``      in    1024   clk       lane n in bits 32n+31 to 32n
``res_valid``    out   1      clk       a finished warp, high for one cycle
``res_tag``      out   8      clk       its tag
``res_mask``     out   32     clk       its mask
``res_data``     out   1024   clk       lane n in bits 32n+31 to 32n, zero in inactive lanes
``reg_clk``      in    1      --        register clock, 5 ns, asynchronous to ``clk``
``reg_rst_n``    in    1      async     register-domain reset, active low
``reg_req``      in    1      reg_clk   four-phase request
``reg_we``       in    1      reg_clk   1 for a write, 0 for a read
``reg_addr``     in    8      reg_clk   word address
``reg_wdata``    in    32     reg_clk   write data
``reg_ack``      out   1      reg_clk   four-phase acknowledge
``reg_rdata``    out   32     reg_clk   read data, stable while ``reg_ack`` is high
``scan_en``      in    1      --        scan shift enable, also the clock gates' test enable
``test_mode``    in    1      --        test mode: resets bypass their synchronizers
``scan_in``      in    17     clk/reg   chain inputs, 0 to 15 on ``clk``, 16 on ``reg_clk``
``scan_out``     out   17     clk/reg   chain outputs
================ ===== ====== ========= ===================================================

Operand and result ports
------------------------

A warp is offered by holding ``op_valid`` high with its code, tag, mask and
data. It is accepted at the rising edge at which ``op_valid`` and
``op_ready`` are both high. ``op_ready`` does not depend on ``op_valid`` in the
same cycle, and the port may drop ``op_valid`` or change the warp at any time
before acceptance.

The results of a warp accepted at edge n are sampled at edge n+14:
``res_valid`` is high, ``res_tag`` and ``res_mask`` are the accepted tag and
mask, and ``res_data`` holds each active lane's result and zero in each
inactive lane. The result port has no ready, so the receiver must take every
warp. ``res_tag``, ``res_mask`` and ``res_data`` are meaningful only while
``res_valid`` is high.

``op_ready`` is low:

* while ``rst_n`` is low, from the moment it falls;
* while the enable bit is 0, which a core reset clears;
* for three cycles after a transcendental warp is accepted;
* for one cycle after an interpolation warp when INTERP_LANES is 2;
* for one cycle when a table write or read-back takes its SRAM cycle.

``res_valid`` is low while ``rst_n`` is low, and no warp accepted before a
core reset is returned after it.

Register port
-------------

The port is a four-phase handshake on ``reg_clk``. The master sets
``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``. The block
raises ``reg_ack`` when the transfer is done (for a read, with ``reg_rdata``
valid), the master lowers ``reg_req``, and the block lowers ``reg_ack``. The
master holds its outputs stable while ``reg_req`` is high and raises it again
only after ``reg_ack`` is low. The inputs are sampled and ``reg_ack`` and
``reg_rdata`` are driven by registers next to the pins, so ``reg_ack`` rises
at least two ``reg_clk`` edges after ``reg_req``.

A transfer to a register-file location completes in the register domain and
is acknowledged within 4 ``reg_clk`` cycles after ``reg_req`` is sampled. A
write of TABLE_DATA3, a write of CONTROL and a read of READ_DATA become
commands to the core. Such a transfer is acknowledged once the core has
finished the command: within 4 ``reg_clk`` cycles plus 12 ``clk`` cycles after
``reg_req`` is sampled, when the core is out of reset. ``reg_ack`` falls at the
second ``reg_clk`` edge after ``reg_req`` falls. A reset ends at the fourth
rising edge of its domain's clock after its pin rises.

Register map
------------

================= ======= ====== ============ =========================================================
register          address access reset value  contents
================= ======= ====== ============ =========================================================
ID                0x00    R      0x53465531   identification word
CONTROL           0x01    R/W    enable bit   bit 0: enable. A write is a command that sets or clears
                                              the core's enable bit. A read returns the enable bit as
                                              synchronized from the core. A read after the write's
                                              acknowledge returns the new value
STATUS            0x02    R      enable bit   bit 0: enable bit (synchronized). bit 1: a TABLE_DATA3
                                              write was dropped because TABLE_ADDR or TABLE_DATA0 to 2
                                              had not been written since the last table write or
                                              register reset; cleared by the next table write
TABLE_ADDR        0x03    R/W    kept         bits 7 to 0: table word address; one more after each
                                              table write and after each read-back that wraps the
                                              word select from 3 to 0
TABLE_DATA0 to 3  0x04-07 R/W    kept         bits 31 to 0, 63 to 32, 95 to 64 and 127 to 96 of the
                                              word. A write of TABLE_DATA3 launches the table write
READ_SELECT       0x08    R/W    kept         bits 2 to 0: SRAM (slot) read back; bits 4 to 3: 32-bit
                                              word of the 128-bit table word
READ_DATA         0x09    R      --           a read launches a read-back of the selected word at
                                              TABLE_ADDR, then advances the word select, and
                                              TABLE_ADDR when the word select wraps from 3 to 0
others            0x0A-FF R      0            reads return 0, writes are acknowledged and ignored
================= ======= ====== ============ =========================================================

"kept" means that ``reg_rst_n`` leaves the value unchanged. After power-up such
registers are undefined until written. The reset value of CONTROL and of
STATUS bit 0 is the enable bit (0 after a core reset), which a register reset
alone leaves unchanged. STATUS bit 1 resets to 0. Bits not listed read 0.
Writes to ID, STATUS and READ_DATA are acknowledged and ignored.

A table write stores {TABLE_DATA3, TABLE_DATA2, TABLE_DATA1, TABLE_DATA0} at
TABLE_ADDR in all eight SRAMs at once. It is launched only when TABLE_ADDR and
TABLE_DATA0 to 2 have each been written since the last table write or
register-domain reset. Otherwise the TABLE_DATA3 write is acknowledged without
a command, TABLE_DATA3 still takes its data, and STATUS bit 1 is set. A
launched write clears the data words' flags, so every table write needs all
four data words. The address flag stays
set, since the address advances by itself.

Loading the table
-----------------

After reset the tables hold no defined contents. Software writes TABLE_ADDR
once, then for each of the 256 words writes TABLE_DATA0 to TABLE_DATA3, and
finally writes 1 to CONTROL. Warps are accepted only while the enable bit is 1.
A table can be changed while warps flow.

A register-domain reset clears the write flags, so every later TABLE_DATA3
write is dropped and sets STATUS bit 1. Software reads STATUS before it writes
CONTROL, and loads the table again from TABLE_ADDR when bit 1 is set.

Where requests meet
-------------------

===================================== ===================================================================
case                                  outcome
===================================== ===================================================================
table write against warps             the write takes the SRAM cycle after an edge at which op_ready is
                                      withheld for it; warps accepted before that edge read the old word,
                                      warps accepted after it the new one
read-back against warps               as a table write; the read-back returns the word as it was at its
                                      SRAM cycle
write and read-back together          they are one at a time: the register side sends one command and waits
                                      for its acknowledge
warp offered before the enable bit    not accepted; op_ready is low
reserved opcode                       accepted as a transcendental warp; every active lane returns
                                      0x7FC00000
sine of -0 or of a negative denormal  an active lane returns 0x80000000 (-0), and an inactive lane
(op_code 4, E = 0, s = 1)             0x00000000. The sine of +0 or of a positive denormal and the cosine
                                      of either zero read the table like any other lane (0x00000000 and
                                      0x3F800000 with the model's table)
rst_n during a warp                   the warp is dropped and res_valid stays low for it
rst_n during a command                if the table write has taken its SRAM cycle, the word is written;
                                      otherwise the command runs again after the reset, since the
                                      register side still requests it. The word is written whole, once or
                                      twice with the same data. A read-back runs again and returns the same
                                      word
reg_rst_n during a command            if the core has taken the command, it completes with the data that
                                      the register side held; otherwise it does not run. A transfer cut
                                      before reg_ack is seen leaves TABLE_ADDR and READ_SELECT unchanged.
                                      The master sees no acknowledge and repeats the transfer. A table
                                      write also needs TABLE_ADDR and TABLE_DATA0 to 2 written again
reg_rst_n during a TABLE_DATA3 write  the data words' flags are cleared, so a request still held after
held across the reset                 the reset is acknowledged without a command and sets STATUS bit 1
both resets                           each acts as alone; no command runs with cleared data
access in the first cycle after reset op_valid at the first edge with op_ready high is accepted;
                                      reg_req sampled at the first edge after the register reset ends is
                                      served
===================================== ===================================================================

Tile ports
----------

``sfu_tile`` has registered inputs (stage T1) and registered outputs (stage
T8). All its pins are on its south edge.

================== ===== ================= ====================================================
port               dir   width             meaning
================== ===== ================= ====================================================
``clk``            in    1                 core clock
``rst_n``          in    1                 synchronous reset from the top's reset synchronizer
``scan_en``        in    1                 scan shift enable and clock gates' test enable
``scan_in``        in    2                 chain inputs
``scan_out``       out   2                 chain outputs
``in_valid``       in    1                 a lane or quad for T1 at this edge
``in_interp``      in    1                 1 for an interpolation quad, 0 for a transcendental lane
``in_data``        in    128               the lane's decoded fields or the quad's four words
``coef_data``      in    128               the SRAM word read for the lane
``out_data``       out   32 x INTERP_LANES pixel k's result in bits 32k+31 to 32k; a transcendental
                                           result in bits 31 to 0
================== ===== ================= ====================================================

``in_data`` of a transcendental lane:

======== ============================================
bits     field
======== ============================================
16:0     dx
17       set index bit 0 (half of the SRAM word)
27:18    K, two's complement
28       sign
30:29    special class: 0 normal, 1 zero, 2 infinity, 3 NaN
31       log flag
127:32   zero
======== ============================================

``in_data`` of an interpolation quad holds A in bits 31 to 0, B in 63 to 32, C
in 95 to 64, x in 111 to 96 and y in 127 to 112. With INTERP_LANES = 2 the tile
evaluates pixels 0 and 1 of the quad at the edge after T1 takes it, and pixels
2 and 3 one edge later, and ``in_valid`` is low at the second edge.
``out_data`` of a lane or quad leaves T8 seven edges after T1 takes it.

Between results every word of ``out_data`` holds its value, which keeps the
result wires quiet while the tile is idle. Bits 31 to 0 change only at an
edge at which T8 takes a transcendental lane or a quad, and the other words
only at an edge at which T8 takes a quad. At the top these are edges 9+q of
a transcendental warp's quarter q and edge 9 of an interpolation warp (also
edge 10 when INTERP_LANES is 2), counted from its acceptance.

``rst_n`` low at an edge drops every lane and quad that would reach T8 at a
later edge, and one such edge is enough. A lane or quad that reaches T8 at
that edge itself still leaves. The reset changes no word of ``out_data``, and
neither does an idle cycle after it.
