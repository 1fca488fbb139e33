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
set period 938.0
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
