source [file join [file dirname [info script]] slots.tcl]

# tiles along the north edge, slot t under lanes 4t to 4t+3
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sfu_tile" && [regexp {^u_tile_([0-9]+)$} [$inst getName] -> slot]} {
    dict set tiles $slot $inst
  } elseif {$master eq "fakeram_256x128" && [regexp {^u_ram_([0-9]+)[^0-9]} [$inst getName] -> slot]} {
    dict set srams $slot $inst
  }
}
if {[dict size $tiles] != $slot_count || [dict size $srams] != $slot_count} {
  error "expected $slot_count tiles and SRAMs, found [dict size $tiles] and [dict size $srams]"
}

for {set slot 0} {$slot < $slot_count} {incr slot} {
  set tile_x [expr {$tile_x0 + $slot * $slot_pitch}]
  set tile [dict get $tiles $slot]
  place_macro -macro_name [$tile getName] -location [list $tile_x $tile_y] -orientation R0 -exact
  $tile setPlacementStatus LOCKED

  set sram [dict get $srams $slot]
  place_macro -macro_name [$sram getName] -location [list [expr {$tile_x + $sram_offset}] $sram_y] \
    -orientation $sram_orientation
  $sram setPlacementStatus LOCKED
}
