source [file join [file dirname [info script]] .. sfu_tile post_cts.tcl]

set ::env(SLVT_GUARD_STAGE) cts
source [file join [file dirname [info script]] .. common slvt_hold_guard.tcl]
