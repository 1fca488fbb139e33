source [file join [file dirname [info script]] .. common clone_registers.tcl]
