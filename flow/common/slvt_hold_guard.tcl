# SLVT cells whose output has under SLVT_HOLD_GUARD_PS of hold slack at FF go
# back to LVT and stay there, and timing is repaired again around them. At
# 833 ps setup repair swaps logic to SLVT by setup slack alone, which can
# leave an SLVT cell on a path that hold repair has brought to its margin.
set guard $::env(SLVT_HOLD_GUARD_PS)
set stage $::env(SLVT_GUARD_STAGE)
if {$stage eq "cts"} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}

set block [ord::get_db_block]
set swapped 0
foreach cell [get_cells -filter "ref_name =~ *_ASAP7_75t_SL"] {
  set master [get_property $cell ref_name]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    continue
  }
  set least ""
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && ($least eq "" || $slack < $least)} {
      set least $slack
    }
  }
  if {$least eq "" || $least >= $guard} {
    continue
  }
  replace_cell $cell [string map {_ASAP7_75t_SL _ASAP7_75t_L} $master]
  [$block findInst [get_full_name $cell]] setDoNotTouch 1
  incr swapped
}
puts "slvt hold guard at $stage: $swapped SLVT cells under $guard ps of hold slack at FF back to LVT"

if {$swapped} {
  if {$stage eq "grt"} {
    global_route -start_incremental
  }
  repair_timing_helper
  detailed_placement
  if {$stage eq "grt"} {
    global_route -end_incremental
  }
  check_placement -verbose
}
