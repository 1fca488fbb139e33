# The tile's views for the top, from the tile's own placed database, one
# corner a session: with both corners loaded, the fast view takes the slow
# clock-to-output. The SDC comes without set_driving_cell, which would count
# the clock port's driver into every arc. Before the tile has a clock tree its
# arcs start at an ideal clock, as the top's do until its own tree is built.
set corner $::env(VIEW_CORNER)
set libs [dict get [list slow $::env(WC_NLDM_LIB_FILES) typical $::env(TC_NLDM_LIB_FILES) \
  fast $::env(BC_NLDM_LIB_FILES)] $corner]
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(TILE_DB)
read_sdc $::env(TILE_VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name sfu_tile_$corner $::env(TILE_VIEWS)/sfu_tile_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(TILE_VIEWS)/sfu_tile.lef
}
