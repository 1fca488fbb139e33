source [file join [file dirname [info script]] slots.tcl]

set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

# rows only in the band
# Rows stop below the tile row, so no top cell lands in a channel and no short
# row there needs taps.
set band_limit [ord::microns_to_dbu [expr {$band_y1 - $halo_y}]]
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $band_limit} {
    odb::dbRow_destroy $row
  }
}

# keep-outs for the clock tree
# Each branch point and tap keeps room for its buffers. The blockages are
# soft, so that only global placement keeps logic out of them and the tree
# builder and the endcaps at the SRAMs' edges may use them.
set keepout_width 3.0
set keepout_height [expr {4 * $row_height}]
foreach x [concat $clock_branches $clock_taps] {
  create_blockage -region [list [expr {$x - $keepout_width / 2}] $clock_y \
    [expr {$x + $keepout_width / 2}] [expr {$clock_y + $keepout_height}]] -soft
}

# taps
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y
