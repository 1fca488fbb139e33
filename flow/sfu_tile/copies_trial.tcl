# The placed tile needs no copy, so the proof of copies runs on a trial
# layout in which the cluster gap and the group minimum are set low enough to
# split a few class registers.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
source [file dirname [info script]]/../common/clone_registers.tcl
write_def $::env(COPIES_DEF)
