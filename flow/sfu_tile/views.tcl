set corner $::env(VIEW_CORNER)
set libraries [dict get [list slow $::env(WC_NLDM_LIB_FILES) typical $::env(TC_NLDM_LIB_FILES) \
  fast $::env(BC_NLDM_LIB_FILES)] $corner]
foreach library $libraries {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# The views are written without the SDC's port driver, which the timer would
# count into every arc from the clock port. scan_en is left free, so that the
# views hold the scan arcs for the top's shift mode too.
set ::timing_views 1
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
unset_case_analysis [get_ports scan_en]

write_timing_model -library_name sfu_tile_$corner $::env(TILE_VIEW_DIR)/sfu_tile_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(TILE_VIEW_DIR)/sfu_tile.lef
}
