# The tile is 54 um wide, so that eight of them and their 6 um channels fill
# the top's 60 um slots, and as tall as 58% utilization at the final layout
# needs. The netlist's area counts each flop as its scan twin, and 12% is
# added for port buffers, repair, the clock tree and hold buffers.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set final_area [expr {$cell_area * 1.12}]
set core_area [expr {$final_area / 0.58}]

# site 0.054 um by row 0.27 um, with 1.08 um between core and die
set die_width 54.0
set margin 1.08
set core_width [expr {$die_width - 2 * $margin}]
set rows_wanted [expr {int(ceil($core_area / $core_width / 0.27))}]

# The outline was fixed at the RTL freeze (349 rows, 54 x 96.39 um), and the
# top's slots are built around it, so later netlists keep it and the estimate
# is only reported.
set rows 349
set core_height [expr {$rows * 0.27}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$die_width - $margin}] [expr {$margin + $core_height}]]
puts [format "tile floorplan: %.1f um2 of cells, %d rows (%d for 58%%), die %.2f x %.2f um, %.1f%% at the final layout" \
  $cell_area $rows $rows_wanted $die_width $die_height [expr {100.0 * $final_area / ($core_width * $core_height)}]]
