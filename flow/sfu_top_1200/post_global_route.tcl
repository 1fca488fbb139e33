set ::env(SLVT_GUARD_STAGE) grt
source [file join [file dirname [info script]] .. common slvt_hold_guard.tcl]
