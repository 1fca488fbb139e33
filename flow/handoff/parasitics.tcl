source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source_step_tcl PRE FINAL_REPORT

set design $::env(DESIGN_NAME)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)

# routed netlist
if {$corner eq "slow"} {
  write_verilog -remove_cells [find_physical_only_masters] $out/$design.v
}

# The kit's extraction rules hold one process corner, so both corners are
# extracted from model 0 and come out alike.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/${design}_$corner.spef
file delete $design.totCap
