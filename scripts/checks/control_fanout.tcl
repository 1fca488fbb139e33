source [file dirname [info script]]/load.tcl

set limit [limit FANOUT_LIMIT 32]

read_cells
set block [read_layout]

proc is_clock_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc single_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A flop's clock is gated when a clock gate drives its clock pin, through
# buffers and inverters only.
proc gated {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    if {[is_clock_gate $driver]} {
      return 1
    }
    if {![is_repeater $driver] || [set input [single_input $driver]] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

proc drives_gate_enable {net depth} {
  if {$net eq "NULL" || $depth > 8} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_clock_gate $inst] && [[$iterm getMTerm] getName] in {ENA SE}} {
      return 1
    }
    if {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [drives_gate_enable [$output getNet] [expr {$depth + 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

# control registers
# Every valid, class, select and counter register is kept off the clock gates,
# and every data register is behind its stage's gate, so a flop on the free
# clock is a control register. A gated flop that drives a gate enable is one too.
set rows {}
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [is_clock_gate $inst]} {
    continue
  }
  incr flops
  set clock NULL
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set clock $iterm
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  if {$clock eq "NULL"} {
    error "flop [$inst getName] has no clock pin"
  }
  set control [expr {![gated $clock]}]
  foreach net $outputs {
    if {$control || [drives_gate_enable $net 0]} {
      set loads [llength [$net getBTerms]]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      lappend rows [list $loads [$inst getName] [$net getName]]
    }
  }
}
if {![llength $rows]} {
  error "no control register found among $flops flops"
}

# Loads are the sink pins of the register's own output net as the layout has
# it, so a buffer counts as one load and the pins behind it are its own.
set rows [lsort -integer -decreasing -index 0 $rows]
puts "control registers: [llength $rows] of $flops flops"
puts [format "%6s  %s" loads register]
foreach row [lrange $rows 0 9] {
  puts [format "%6d  %s" {*}[lrange $row 0 1]]
}
foreach row $rows {
  if {[lindex $row 0] > $limit} {
    puts [format "over the limit: %s drives %d loads on net %s" [lindex $row 1] [lindex $row 0] [lindex $row 2]]
  }
}
set most [lindex $rows 0 0]
verdict "control_fanout [setting DESIGN]" "at most $most loads" "$limit loads" [expr {$most <= $limit}]
