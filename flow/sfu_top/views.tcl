# The top's hand-off views are written one corner a session, because with
# several corners loaded every view takes the slow clock-to-output. The SDC
# comes without its port driver, which the timer would count into every arc
# from the clock port. scan_en and test_mode are left free, so that the views
# hold the arcs of shift mode too.
set corner $::env(VIEW_CORNER)
set libraries [dict get [list slow $::env(WC_NLDM_LIB_FILES) typical $::env(TC_NLDM_LIB_FILES) \
  fast $::env(BC_NLDM_LIB_FILES)] $corner]
lappend libraries [dict get [list slow $::env(TILE_SLOW_LIB) typical $::env(TILE_TYPICAL_LIB) \
  fast $::env(TILE_FAST_LIB)] $corner] $::env(SRAM_LIB)
foreach library $libraries {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

set ::clock_tree_built 1
source $::env(TOP_VIEW_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]

write_timing_model -library_name sfu_top_$corner $::env(TOP_VIEW_DIR)/sfu_top_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(TOP_VIEW_DIR)/sfu_top.lef
}
