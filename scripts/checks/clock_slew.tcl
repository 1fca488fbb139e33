source [file dirname [info script]]/load.tcl

set check "clock_slew [setting DESIGN] [setting SIGNOFF_MODE func]"
set no_limit "$check: the SDC sets no clock-path slew limit (set_max_transition -clock_path), so there is nothing to measure: PASS"

# The SDC and the files that it sources are searched as text first, so that
# an SDC without any slew limit needs no timing session. A source path that
# is computed sends the run on to the full session.
proc mentions_limit {path} {
  set channel [open [readable $path]]
  set text [read $channel]
  close $channel
  if {[string first set_max_transition $text] >= 0} {
    return 1
  }
  foreach {line sourced} [regexp -all -inline -line {^\s*source\s+(\S+)} $text] {
    if {[regexp {[$\[]} $sourced] || [mentions_limit $sourced]} {
      return 1
    }
  }
  return 0
}

if {![mentions_limit [setting SDC_FILE]]} {
  puts $no_limit
  exit 0
}

read_cells
define_corners slow fast
read_timing_libraries slow
read_timing_libraries fast
read_layout
set missing [read_parasitics {slow fast}]

# clock-path slew limits, as the SDC sets them
set limit_calls {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    lappend ::limit_calls $args
  }
  sdc_set_max_transition {*}$args
}
read_constraints

if {![llength $limit_calls]} {
  puts $no_limit
  exit 0
}

# a limit on the design or on ports binds every clock
set clock_limit {}
foreach call $limit_calls {
  set value ""
  set objects {}
  foreach arg $call {
    if {[string match -* $arg]} {
      continue
    }
    if {$value eq ""} {
      set value $arg
    } else {
      lappend objects {*}$arg
    }
  }
  if {![string is double -strict $value]} {
    error "cannot read the slew limit of: set_max_transition $call"
  }
  set clocks {}
  foreach object $objects {
    if {$object in [all_clocks]} {
      lappend clocks $object
    } else {
      set clocks [all_clocks]
      break
    }
  }
  foreach clock $clocks {
    set name [get_name $clock]
    if {![dict exists $clock_limit $name] || $value < [dict get $clock_limit $name]} {
      dict set clock_limit $name $value
    }
  }
}
dict for {name value} $clock_limit {
  puts "limit: $value ps on the clock paths of $name"
}

# every pin of the clock network, buffers, gates, muxes and clock pins alike,
# at the slower of the two corners
set measured 0
set over 0
set worst_margin ""
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} {
    continue
  }
  set limit ""
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    if {[dict exists $clock_limit $name] && ($limit eq "" || [dict get $clock_limit $name] < $limit)} {
      set limit [dict get $clock_limit $name]
    }
  }
  if {$limit eq ""} {
    continue
  }
  incr measured
  set slew [get_property $pin slew_max]
  set margin [expr {$limit - $slew}]
  if {$worst_margin eq "" || $margin < $worst_margin} {
    set worst_margin $margin
    set worst [list [get_full_name $pin] $slew $limit]
  }
  if {$slew > $limit} {
    incr over
    if {$over <= 10} {
      puts [format "over the limit: %s %.1f ps" [get_full_name $pin] $slew]
    }
  }
}
if {!$measured} {
  error "no clock pin found under a slew limit"
}
lassign $worst pin slew limit
puts [format "worst: %s %.1f ps, limit %s ps" $pin $slew $limit]
verdict $check [format "%d clock pins at the slow and fast corners, %d over, %d drivers without parasitics" $measured $over $missing] \
  "[tcl::mathfunc::min {*}[dict values $clock_limit]] ps and none without" [expr {$over == 0 && !$missing}]
