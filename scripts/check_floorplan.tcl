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

# utilization, only for the tile: 58% at the final layout, which placement
# reaches within 6 points before the clock tree and hold buffers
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
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne $top_layer && $design eq "sfu_tile"} {
          fault "supply pin $name is on $layer, not $top_layer"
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
foreach ram $rams {
  set a [$ram getBBox]
  foreach tile $tiles {
    set b [$tile getBBox]
    set dx [expr {max(0, [$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
    set dy [expr {max(0, [$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
    if {$dx < 2 * $dbu && $dy < 2 * $dbu} {
      fault "SRAM [$ram getName] is closer than 2 um to tile [$tile getName]"
    }
  }
}

# scan: every flop a scan flop, on one chain from a scan_in to a scan_out
proc readers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV)} $master]} {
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
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $name]} {
          return 1
        }
      }
    }
  }
  return 0
}

set plain 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} {
    incr scan_flops
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]] && [$design eq "sfu_tile"]} {
    fault "flop [$inst getName] is a [$master getName], not a scan flop"
    incr plain
  }
}

set chained 0
set lengths {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  if {$design ne "sfu_tile"} {
    break
  }
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {1} {
    set next [expr {$net eq "NULL" ? {} : [readers $net]}]
    if {[llength $next] != 1} {
      break
    }
    incr length
    set net [[[lindex $next 0] findITerm QN] getNet]
    if {$length > $scan_flops} {
      break
    }
  }
  if {$net eq "NULL" || ![reaches_port $net "scan_out\[$chain\]"]} {
    fault "chain $chain ends after $length flops without reaching scan_out\[$chain\]"
  }
  lappend lengths $length
  incr chained $length
}
if {$design eq "sfu_tile"} {
  puts "scan: $scan_flops scan flops, chains of [join $lengths {, }]"
  if {$chained != $scan_flops} {
    fault "$chained of $scan_flops scan flops are on the chains"
  }
  if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fault "the chains are not balanced: [join $lengths {, }]"
  }
}

if {[llength $faults]} {
  puts "check_floorplan: [llength $faults] faults"
  exit 1
}
puts "check_floorplan: $design meets its floorplan and scan targets"
exit 0
