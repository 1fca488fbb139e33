# clock arrival at a pin in ps, midway between early and late, at one corner
proc clock_arrival {pin scene {clock clk}} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# mean arrival over the clock pins of the flops whose names match pattern
proc flop_arrival {pattern scene} {
  set times {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]] || ![string match $pattern [$inst getName]]} {
      continue
    }
    set time [clock_arrival [get_pins [$inst getName]/CLK] $scene]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    error "no clocked flop matches $pattern"
  }
  mean $times
}

# nets below a tap with the clock's own sense, ahead of any gate
proc ungated_nets {net} {
  set found {}
  set wave [list [list $net 0]]
  while {[llength $wave]} {
    set next {}
    foreach item $wave {
      lassign $item net inverted
      if {!$inverted} {
        lappend found $net
      }
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [$master getName]]} {
          continue
        }
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] [expr {$inverted ^ [string match INV* [$master getName]]}]]
          }
        }
      }
    }
    set wave $next
  }
  return $found
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return ""
}

# linear in slew between the points of a table, and beyond its ends
proc table_value {index values slew} {
  set last [expr {[llength $index] - 1}]
  for {set point 1} {$point < $last && [lindex $index $point] < $slew} {incr point} {}
  set x0 [lindex $index [expr {$point - 1}]]
  set x1 [lindex $index $point]
  set y0 [lindex $values [expr {$point - 1}]]
  set y1 [lindex $values $point]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# The tile's insertion delay at one corner, from its Liberty view: the mean of
# the min and max clock tree paths for a rising edge, at the slew on its pin.
proc tile_insertion {pin scene} {
  set view [expr {$scene eq "fast" ? $::env(TILE_FAST_LIB) : $::env(TILE_SLOW_LIB)}]
  set file [open $view]
  set text [read $file]
  close $file
  with_output_to_variable slews [list report_slews -scenes $scene $pin]
  if {![regexp {\^ (-?[0-9.]+):(-?[0-9.]+)} $slews -> early late]} {
    error "no slew on $pin at $scene"
  }
  set delays {}
  foreach {match kind template values} [regexp -all -inline \
      {timing_type : (min|max)_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text] {
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]*)"\)}]
    if {![regexp $pattern $text -> index]} {
      error "no template $template in $view"
    }
    lappend delays [table_value [split $index ,] [split $values ,] $late]
  }
  if {[llength $delays] != 2} {
    error "$view gives [llength $delays] clock tree paths, not a min and a max"
  }
  mean $delays
}
