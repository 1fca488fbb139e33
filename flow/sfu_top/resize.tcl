# setup repair at placement
# op_valid crosses the die to the westmost IN gate, and the reset gate at
# op_ready and res_valid starts at the west edge. Both need buffers placed for
# timing, not only for slew, before the tree is built.
repair_timing_helper -setup -skip_last_gasp
