source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set design $::env(DESIGN_NAME)
set out $::env(HANDOFF_OUT)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $out/${design}_$corner.spef
}

# The constraints are read as sign-off reads them, with the tree built, and
# written out resolved, so that the port budgets name the register nearest
# the mean clock arrival at both corners and no helper is needed to read them.
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set sdc $out/${design}_$::env(SIGNOFF_MODE).sdc
write_sdc -no_timestamp $sdc.raw

# The values are in the kit's units, which the file states, so that a timer
# with other defaults scales them or stops rather than misreads them.
set input [open $sdc.raw]
set text [read $input]
close $input
if {![regsub -line {^current_design .*$} $text "&\nset_units -time ps -capacitance fF" text]} {
  error "write_sdc gave no current_design line"
}
set output [open $sdc w]
puts -nonewline $output $text
close $output
file delete $sdc.raw
