# Every pin is on the south edge. From west to east: coef_ on M5 at the west
# end, where the SRAM's read-data pins face the tile, then lanes 0 and 1, the
# clock, reset, valid and scan pins at the centre, and lanes 2 and 3. Lane k's
# 32 in_ bits stand beside its 32 out_ bits under the lane's datapath, and the
# lane pins alternate between M3 and M5 so that each layer keeps 0.288 um
# between pins.
set outputs 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match out_data* [$bterm getName]]} {
    incr outputs
  }
}
set lanes [expr {$outputs / 32}]

proc place_south {names layers pitch cursor} {
  set block [ord::get_db_block]
  set edge [expr {double([[$block getDieArea] xMax]) / [$block getDbUnitsPerMicron] - 0.3}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set x [expr {$cursor + $index * $pitch}]
    if {$x > $edge} {
      error "tile pins: no room for $name on the south edge"
    }
    place_pin -pin_name $name -layer $layer -location [list $x 0] -force_to_die_boundary
    incr index
  }
  return [expr {$cursor + $index * $pitch + 0.5}]
}

proc bus {name from to} {
  set bits {}
  for {set bit $from} {$bit <= $to} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set cursor [place_south [bus coef_data 0 127] M5 0.096 0.6]

set half [expr {$lanes / 2}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {$lane == $half} {
    set control {in_valid in_interp rst_n clk scan_en scan_in[0] scan_out[0] scan_in[1] scan_out[1]}
    set cursor [place_south $control {M3 M5} 0.144 $cursor]
  }
  set low [expr {32 * $lane}]
  set high [expr {$low + 31}]
  set words [concat [bus in_data $low $high] [bus out_data $low $high]]
  set cursor [place_south $words {M3 M5} 0.144 $cursor]
}
