# Holds a placed DEF and its flow settings to the floorplan and scan targets
# of the specification. Every fault is printed, and the script exits 1 if any
# was found or if the design cannot be read.
set design $::env(DESIGN)
set platform $::env(PLATFORM_DIR)
set faults {}

proc fault {text} {
  upvar #0 faults faults
  lappend faults $text
  puts "FAIL $text"
}

# flow settings
set settings {}
set channel [open $::env(FLOW_CONFIG)]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $channel

set top_layer [dict get {sfu_tile M6 sfu_top M7} $design]
foreach {name value} [list MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER $top_layer] {
  if {![dict exists $settings $name] || [dict get $settings $name] ne $value} {
    fault "setting $name is not $value"
  }
}

# layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : {}}] {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set tech [[ord::get_db] getTech]
set top_routing [[$tech findLayer $top_layer] getRoutingLevel]

# utilization
# The tile is held to 58% at the final layout, which placement reaches within
# 6 points before the clock tree and hold buffers. The top has rows only in
# the band under the tiles, and its utilization is that of the band's rows,
# which the specification does not bound.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$design eq "sfu_tile"} {
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $macro_area}]
  set utilization [expr {100.0 * $cell_area / $core_area}]
  puts [format "utilization %.1f%%" $utilization]
  if {abs($utilization - 58.0) > 6.0} {
    fault [format "utilization %.1f%% is not within 6 points of 58%%" $utilization]
  }
} else {
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
  if {$row_area <= 0} {
    fault "the top has no rows"
  } else {
    puts [format "band utilization %.1f%% (%.0f um2 of cells in %.0f um2 of rows)" \
      [expr {100.0 * $cell_area / $row_area}] $cell_area $row_area]
  }
}

# keep-out: no cell outside the core
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fault "cell [$inst getName] lies outside the core"
    }
  }
}

# pins: sides and layers
set lane_x {}
set control_x {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        set supply_layer [dict get {sfu_tile M6 sfu_top M9} $design]
        if {$layer ne $supply_layer} {
          fault "supply pin $name is on $layer, not $supply_layer"
        }
        continue
      }
      if {[$box yMin] == [$die yMin]} {
        set side south
      } elseif {[$box xMin] == [$die xMin]} {
        set side west
      } elseif {[$box yMax] == [$die yMax]} {
        set side north
      } elseif {[$box xMax] == [$die xMax]} {
        set side east
      } else {
        set side inside
      }
      if {[[$box getTechLayer] getRoutingLevel] > $top_routing} {
        fault "pin $name is on $layer, above $top_layer"
      }
      if {$design eq "sfu_tile"} {
        if {$side ne "south"} {
          fault "pin $name is on the $side side"
        }
        if {$layer ni {M3 M5} || ([string match coef_* $name] && $layer ne "M5")} {
          fault "pin $name is on $layer"
        }
        if {[regexp {^(in|out)_data\[(\d+)\]$} $name -> kind bit]} {
          dict lappend lane_x [expr {$bit / 32}] [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      } else {
        set wanted [expr {[regexp {^(op|res)_} $name] ? "south" : "west"}]
        if {$side ne $wanted} {
          fault "pin $name is on the $side side, not the $wanted side"
        }
        if {$wanted eq "south" && $layer ni {M5 M7}} {
          fault "pin $name is on $layer"
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[regexp {^(op|res)_data\[(\d+)\]$} $name -> kind bit]} {
          dict lappend lane_x [expr {$bit / 32}] $x
        } elseif {$wanted eq "south"} {
          lappend control_x $x
        }
      }
    }
  }
}

# lanes in order from west to east
set previous -1
foreach lane [lsort -integer [dict keys $lane_x]] {
  set xs [dict get $lane_x $lane]
  if {[tcl::mathfunc::min {*}$xs] < $previous} {
    fault "the pins of lane $lane are not east of lane [expr {$lane - 1}]"
  }
  set previous [tcl::mathfunc::max {*}$xs]
}

# mask, tag, opcode and handshakes east of every lane
if {[llength $control_x] && $previous >= 0 && [tcl::mathfunc::min {*}$control_x] < $previous} {
  fault "a mask, tag, opcode or handshake pin lies among the lanes"
}

# power grid layers
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && $design eq "sfu_tile" && [$layer getRoutingLevel] > $top_routing} {
        fault "supply wire of [$net getName] on [$layer getName], above $top_layer"
      }
    }
  }
}

# macros: upright SRAMs with their pins on a vertical edge, tiles in R0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  if {$master eq "fakeram_256x128" && $orient ni {MX R180}} {
    fault "SRAM [$inst getName] is in $orient, not MX or R180"
  }
  if {$master eq "sfu_tile" && $orient ne "R0"} {
    fault "tile [$inst getName] is in $orient, not R0"
  }
}

# keep-outs of the top: tiles in one row with channels of at most 12 um, and
# at least 2 um between each SRAM and every tile
set tiles {}
set rams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    sfu_tile { lappend tiles [list [[$inst getBBox] xMin] $inst] }
    fakeram_256x128 { lappend rams $inst }
  }
}
set tiles [lmap item [lsort -integer -index 0 $tiles] { lindex $item 1 }]
set previous NULL
foreach tile $tiles {
  set box [$tile getBBox]
  if {$previous ne "NULL"} {
    set channel [expr {double([$box xMin] - [[$previous getBBox] xMax]) / $dbu}]
    if {$channel < 0 || $channel > 12.0} {
      fault [format "the channel between %s and %s is %.2f um" [$previous getName] [$tile getName] $channel]
    }
    if {[$box yMin] != [[$previous getBBox] yMin]} {
      fault "tile [$tile getName] is not in the row of [$previous getName]"
    }
  }
  set previous $tile
}
if {$design eq "sfu_top" && ([llength $tiles] != 8 || [llength $rams] != 8)} {
  fault "the top holds [llength $tiles] tiles and [llength $rams] SRAMs, not 8 of each"
}
foreach ram $rams {
  set a [$ram getBBox]
  set under 0
  foreach tile $tiles {
    set b [$tile getBBox]
    if {[$a xMin] >= [$b xMin] && [$a xMax] <= [$b xMax] && [$a yMax] <= [$b yMin]} {
      set under 1
    }
  }
  if {!$under} {
    fault "SRAM [$ram getName] does not lie under a tile"
  }
  foreach tile $tiles {
    set b [$tile getBBox]
    set dx [expr {max(0, [$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
    set dy [expr {max(0, [$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
    if {$dx < 2 * $dbu && $dy < 2 * $dbu} {
      fault "SRAM [$ram getName] is closer than 2 um to tile [$tile getName]"
    }
  }
}

# keep-out of the top: no cell in the tile row or its channels
if {$design eq "sfu_top" && [llength $tiles]} {
  set row_floor [[[lindex $tiles 0] getBBox] yMin]
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock] && [[$inst getBBox] yMax] > $row_floor} {
      fault "cell [$inst getName] lies in the tile row"
    }
  }
}

# scan
# Every flop is a scan flop on one chain from a scan_in to its scan_out,
# except the reset synchronizers' flops, the first stages of the two-flop
# synchronizers, whose scan input is tied to their data input and so may share
# a net with the chain, and the layout's copies of steering registers
# (_copyN), which share every input net with their original, buffers aside.
# The kit's delay cells (HB) count as buffers, since repair also uses them.
# Repair also buffers with inverters and splits a net between parallel ones,
# so a net is compared by its source behind buffers and inverters, with the
# number of inversions.
# At the top, chain 2t+k passes through tile t's chain k.
proc behind_buffers {net} {
  set inverted 0
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName] -> kind]} {
      break
    }
    if {$kind eq "INV"} {
      set inverted [expr {1 - $inverted}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list $net $inverted]
}
proc off_chain {inst} {
  regexp {reset_sync\.|_sync\.first_q|_copy\d+(\$|$)} [$inst getName]
}
proc readers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set exempt [off_chain $inst]
    if {([string match SDFH* $master] && $pin eq "SI" && !$exempt) || ($master eq "sfu_tile" && [string match scan_in* $pin])} {
      lappend found $iterm
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[readers [$output getNet]]
        }
      }
    }
  }
  return $found
}

proc reaches_port {net name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $name]} {
          return 1
        }
      }
    }
  }
  return 0
}

set scan_flops 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set exempt [off_chain $inst]
  if {[string match SDFH* [$master getName]]} {
    incr scan_flops
    incr kept $exempt
    if {[regexp {^([^$]*)_copy\d+(\$.*)?$} [$inst getName] -> stem suffix]} {
      set original_name $stem$suffix
      set original [$block findInst $original_name]
      if {$original eq "NULL" || ![string match SDFH* [[$original getMaster] getName]]} {
        fault "copy [$inst getName] has no scan flop for original"
      } else {
        foreach pin {CLK D SE SI} {
          if {[behind_buffers [[$inst findITerm $pin] getNet]] ne [behind_buffers [[$original findITerm $pin] getNet]]} {
            fault "copy [$inst getName] has another $pin net than $original_name"
          }
        }
      }
    }
  } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] && !$exempt} {
    fault "flop [$inst getName] is a [$master getName], not a scan flop"
  }
}

set chained 0
set lengths {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set tiles_passed {}
  while {$net ne "NULL" && $length <= $scan_flops} {
    set next [readers $net]
    if {[llength $next] != 1} {
      break
    }
    set iterm [lindex $next 0]
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sfu_tile"} {
      regexp {\[(\d+)\]} [[$iterm getMTerm] getName] -> tile_chain
      lappend tiles_passed "[$inst getName] $tile_chain"
      set net [[$inst findITerm "scan_out\[$tile_chain\]"] getNet]
      continue
    }
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {$net eq "NULL" || ![reaches_port $net "scan_out\[$chain\]"]} {
    fault "chain $chain ends after $length flops without reaching scan_out\[$chain\]"
  }
  if {$design eq "sfu_top" && $chain < 16 && $tiles_passed ne [list "u_tile_[expr {$chain / 2}] [expr {$chain % 2}]"]} {
    fault "chain $chain passes through {$tiles_passed}, not tile [expr {$chain / 2}] chain [expr {$chain % 2}]"
  }
  lappend lengths $length
  incr chained $length
}
puts "scan: $scan_flops scan flops, $kept kept off, chains of [join $lengths {, }]"
if {$chained != $scan_flops - $kept} {
  fault "$chained of [expr {$scan_flops - $kept}] scan flops are on the chains"
}

# The top's register-domain chain is the last and stands apart.
set balanced [expr {$design eq "sfu_top" ? [lrange $lengths 0 end-1] : $lengths}]
if {[llength $balanced] && [tcl::mathfunc::max {*}$balanced] - [tcl::mathfunc::min {*}$balanced] > 1} {
  fault "the chains are not balanced: [join $balanced {, }]"
}

if {[llength $faults]} {
  puts "check_floorplan: [llength $faults] faults"
  exit 1
}
puts "check_floorplan: $design meets its floorplan and scan targets"
exit 0
