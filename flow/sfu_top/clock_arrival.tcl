# clk arrival at a pin in ps, midway between early and late, at one corner
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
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
