# The SDC was read before the scan flops were swapped in, so it still times
# the chain outputs against the functional period (a 2,000 ps output delay
# against 938 ps, -1,541 ps at scan_out[15]). Read again now that the scan
# flops stand, it sets their false path in functional mode, and the steering
# registers are cloned against the functional paths' worst slack.
source $::env(TOP_SDC)
source [file join [file dirname [info script]] .. common clone_registers.tcl]
