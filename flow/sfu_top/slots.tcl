# slot geometry for the pin, macro, row, scan and clock scripts
set db [ord::get_db]
set block [ord::get_db_block]

set die [$block getDieArea]
set die_x0 [ord::dbu_to_microns [$die xMin]]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]

set core [$block getCoreArea]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

set tile_master [$db findMaster sfu_tile]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]

set sram_master [$db findMaster fakeram_256x128]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]

set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# tile row
# Tile origins fall on a 0.576 um grid, the least common multiple of the M3,
# M5 and M7 track pitches, so that every tile sees the top's tracks where its
# own flow put them.
set slot_count 8
set track_grid 0.576
set slot_pitch [expr {floor(60.0 / $track_grid) * $track_grid}]
set row_span [expr {($slot_count - 1) * $slot_pitch + $tile_width}]
set tile_x0 [expr {floor(($die_x1 - $die_x0 - $row_span) / 2 / $track_grid) * $track_grid}]
set tile_y [expr {$core_y0 + floor(($core_y1 - $tile_height - $core_y0) / $row_height) * $row_height}]

# band
# The SRAM's pin edge faces the tile's coef_ pins from 1 um away. MX keeps its
# M4 pins on the west edge and R180 turns them to the east edge, and both put
# read data at the north end and address and clock at the south end. It stays
# at least 2 um below the tile, on a row boundary, because it blocks M1 to M4
# up to its outline.
set coef_x0 $tile_width
set coef_x1 0.0
foreach mterm [$tile_master getMTerms] {
  if {[string match coef_data* [$mterm getName]]} {
    set box [$mterm getBBox]
    set coef_x0 [expr {min($coef_x0, [ord::dbu_to_microns [$box xMin]])}]
    set coef_x1 [expr {max($coef_x1, [ord::dbu_to_microns [$box xMax]])}]
  }
}
if {($coef_x0 + $coef_x1) / 2 < $tile_width / 2} {
  set sram_orientation MX
  set sram_offset [expr {$coef_x1 + 1.0}]
} else {
  set sram_orientation R180
  set sram_offset [expr {$coef_x0 - 1.0 - $sram_width}]
}
set sram_gap [expr {ceil(2.0 / $row_height) * $row_height}]
set sram_y [expr {$tile_y - $sram_gap - $sram_height}]
set band_y0 $core_y0
set band_y1 $tile_y

# clock tree nodes
# clk runs unloaded from the west edge to the root, then through equal
# branches of 4, 2 and 1 slot pitches to one tap per slot. Taps stand at one
# offset in every slot and the branch points half a pitch from them, so both
# offsets must clear the SRAM, its row halo and a keep-out. The offset is the
# middle of the range that does. clock_branches ends with the root, and
# clock_levels lists the nodes level by level from the root to the taps.
set clock_y [expr {$band_y0 + floor(($band_y1 - $band_y0) / 2 / $row_height) * $row_height}]
set clock_clearance 3.5
set blocked_end [expr {$sram_offset + $sram_width + $clock_clearance}]
set free_width [expr {$slot_pitch - $sram_width - 2 * $clock_clearance}]
if {$free_width < $slot_pitch / 2} {
  error "slots: no room for both clock offsets beside the SRAM"
}
set tap_offset [expr {$blocked_end + ($free_width - $slot_pitch / 2) / 2}]
set clock_taps {}
for {set slot 0} {$slot < $slot_count} {incr slot} {
  lappend clock_taps [expr {$tile_x0 + $slot * $slot_pitch + $tap_offset}]
}
set clock_branches {}
set clock_levels [list $clock_taps]
set level $clock_taps
while {[llength $level] > 1} {
  set next {}
  foreach {left right} $level {
    lappend next [expr {($left + $right) / 2}]
  }
  lappend clock_branches {*}$next
  set clock_levels [linsert $clock_levels 0 $next]
  set level $next
}
set clock_root [lindex $level 0]
