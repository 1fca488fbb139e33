source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_DB) $::env(STAGE_SDC)
source [file join $::env(FLOW_TOP_DIR) clock_arrival.tcl]

# the functional constraints as sign-off reads them, with scan_en held at 0
set ::clock_tree_built 1
source $::env(TOP_SDC)
if {$::env(STAGE_PARASITICS) eq "spef"} {
  foreach scene {slow fast} {
    read_spef -corner $scene $::env(STAGE_SPEF)
  }
} else {
  estimate_parasitics -$::env(STAGE_PARASITICS)
}

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/$::env(STAGE_REPORT) w]

# registers that meet a port through logic alone
proc is_flop {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock]}
}

proc port_registers {block pattern} {
  set found {}
  set seen {}
  set wave {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend wave [list [$bterm getNet] [$bterm getIoType]]
    }
  }
  while {[llength $wave]} {
    set next {}
    foreach item $wave {
      lassign $item net way
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$way eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        if {[is_flop $inst]} {
          dict set found [$inst getName] 1
          continue
        }
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
          continue
        }
        foreach other [$inst getITerms] {
          if {$way eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]} {
            if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
              lappend next [list [$other getNet] $way]
            }
          }
        }
      }
    }
    set wave $next
  }
  dict keys $found
}

# clk arrival of every flop, corner by corner
set flops {}
foreach inst [$block getInsts] {
  if {[is_flop $inst]} {
    lappend flops [$inst getName]
  }
}
set arrivals {}
foreach scene {slow fast} {
  foreach name $flops {
    set time [clock_arrival [get_pins $name/CLK] $scene]
    if {$time ne ""} {
      dict set arrivals $scene $name $time
    }
  }
}

set ports [concat [port_registers $block op_*] [port_registers $block res_*]]
set period [get_property [get_clocks clk] period]
set bar [expr {max(0.05 * $period, 30.0)}]
puts $report "clk arrivals, ps"
puts $report [format "%-6s %8s %8s %8s %10s %10s %10s" corner flops mean spread port_regs port_early port_late]
foreach scene {slow fast} {
  set times [dict get $arrivals $scene]
  set mean [mean [dict values $times]]
  set values [dict values $times]
  set early 0.0
  set late 0.0
  set counted 0
  foreach name $ports {
    if {[dict exists $times $name]} {
      set offset [expr {[dict get $times $name] - $mean}]
      set early [expr {min($early, $offset)}]
      set late [expr {max($late, $offset)}]
      incr counted
    }
  }
  puts $report [format "%-6s %8d %8.1f %8.1f %10d %10.1f %10.1f" $scene [dict size $times] $mean \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $counted $early $late]
}
puts $report [format "port registers may lie %.1f ps from the mean" $bar]

# slots
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [regexp {^u_ram_(\d+)\.} [$inst getName] -> slot]} {
    dict set srams $slot [$inst getName]
  }
}
puts $report "\nslots at FF and SS, ps"
puts $report [format "%-4s %8s %8s %8s %8s %8s %8s" slot tap feeder sram lead tile_clk corner]
foreach scene {fast slow} {
  for {set slot 0} {$slot < 8} {incr slot} {
    set tap [clock_arrival [get_pins clk_tap_${slot}_buffer/Y] $scene]
    set feeder [flop_arrival "u_feeder_$slot.*" $scene]
    set sram [clock_arrival [get_pins [dict get $srams $slot]/clk] $scene]
    set tile [clock_arrival [get_pins u_tile_$slot/clk] $scene]
    puts $report [format "%-4d %8.1f %8.1f %8.1f %8.1f %8.1f %8s" $slot $tap $feeder $sram \
      [expr {$feeder - $sram}] $tile $scene]
  }
}

# clock tree cells and hold buffers
set tree_cells 0
set hold_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(clk_|clkbuf|sram_clock)} $name]} {
    incr tree_cells
  }
  if {[string match hold* $name]} {
    incr hold_cells
  }
}
set sram_pins 0
set sram_buffered 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk" || [$iterm getNet] eq "NULL"} {
      continue
    }
    incr sram_pins
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [string match hold* [[$driver getInst] getName]]} {
        incr sram_buffered
      }
    }
  }
}
puts $report "\nclock tree cells $tree_cells, hold buffers $hold_cells, SRAM inputs $sram_pins of which $sram_buffered end on a hold buffer"

# clock branches
# A flop's branch is the clock gate, tap or port that its clock passes last,
# through the tree's buffers.
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[regexp {^clk_tap_\d+$} [$net getName]] || [llength [$net getBTerms]]} {
      return [$net getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [$net getName]
}

set branches {}
foreach name $flops {
  dict lappend branches [clock_branch [$block findInst $name]] $name
}
puts $report "\ngated branches, mean clk arrival at their flops, ps"
foreach scene {fast slow} {
  set means {}
  dict for {branch members} $branches {
    if {[$block findInst $branch] eq "NULL"} {
      continue
    }
    set times {}
    foreach name $members {
      if {[dict exists $arrivals $scene $name]} {
        lappend times [dict get $arrivals $scene $name]
      }
    }
    if {[llength $times]} {
      dict set means $branch [mean $times]
    }
  }
  set values [dict values $means]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts $report [format "%-5s %4d gated branches, %.1f to %.1f, spread %.1f" $scene [dict size $means] $low $high \
    [expr {$high - $low}]]
  foreach group {u_collector u_feeder u_issue} {
    set times [dict values [dict filter $means key $group*]]
    if {[llength $times]} {
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      puts $report [format "%-5s %-12s %4d branches, %.1f to %.1f, spread %.1f" $scene $group [llength $times] \
        $low $high [expr {$high - $low}]]
    }
  }
}

# hold buffers by class
# Each chain of hold buffers is followed to the flops that it reaches, through
# at most three cells of logic. Its class is scan where it reaches a scan
# input, collector where it reaches a collector register, and other elsewhere.
proc hold_class {inst} {
  set wave [list [[$inst findITerm Y] getNet]]
  set class other
  for {set depth 0} {$depth < 4 && [llength $wave]} {incr depth} {
    set next {}
    foreach net $wave {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || $load eq $inst} {
          continue
        }
        set master [$load getMaster]
        if {[string match hold* [$load getName]]} {
          incr depth -1
        }
        if {[$master isSequential] || [$master isBlock]} {
          if {[[$iterm getMTerm] getName] eq "SI"} {
            return scan
          }
          if {[string match u_collector.* [$load getName]]} {
            set class collector
          }
          continue
        }
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set wave $next
  }
  return $class
}

set classes {scan 0 collector 0 other 0}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    dict incr classes [hold_class $inst]
  }
}
puts $report "\nhold buffers by class: [join [lmap {class count} $classes {format "%s %d" $class $count}] {, }]"

# worst hold ends of each class at FF, scan_en free as in repair
unset_case_analysis [get_ports scan_en]
with_output_to_variable ends {report_checks -path_delay min -scenes fast -group_path_count 100000 \
  -endpoint_path_count 1 -format end -digits 1}
set worst {scan {} collector {} other {}}
foreach line [split $ends "\n"] {
  if {![regexp {^(\S+)\s+(?:\(\S+\)\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin required arrival slack]} {
    continue
  }
  if {[string match */SI $pin]} {
    set class scan
  } elseif {[string match u_collector.* $pin]} {
    set class collector
  } else {
    set class other
  }
  if {[llength [dict get $worst $class]] < 10} {
    dict lappend worst $class [list $pin $slack]
  }
}
puts $report "\nworst hold ends at FF by class, scan_en free, slack ps"
dict for {class items} $worst {
  foreach item $items {
    puts $report [format "%-10s %8.1f  %s" $class [lindex $item 1] [lindex $item 0]]
  }
}
set_case_analysis 0 [get_ports scan_en]

# timing
close $report
report_worst_slack -max -digits 1 >> $::env(REPORTS_DIR)/$::env(STAGE_REPORT)
report_tns -max -digits 1 >> $::env(REPORTS_DIR)/$::env(STAGE_REPORT)
report_worst_slack -min -digits 1 >> $::env(REPORTS_DIR)/$::env(STAGE_REPORT)
report_tns -min -digits 1 >> $::env(REPORTS_DIR)/$::env(STAGE_REPORT)
report_clock_skew -digits 1 >> $::env(REPORTS_DIR)/$::env(STAGE_REPORT)
report_clock_latency -digits 1 >> $::env(REPORTS_DIR)/$::env(STAGE_REPORT)
report_checks -path_delay max -scenes slow -group_path_count 10 -format end -digits 1 >> $::env(REPORTS_DIR)/$::env(STAGE_REPORT)
report_checks -path_delay min -scenes fast -group_path_count 10 -format end -digits 1 >> $::env(REPORTS_DIR)/$::env(STAGE_REPORT)
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 1 >> $::env(REPORTS_DIR)/$::env(STAGE_REPORT)

# path classes
source [file join [file dirname [info script]] report_classes.tcl]
report_path_classes $::env(REPORTS_DIR)/$::env(STAGE_REPORT)
