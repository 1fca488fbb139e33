set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set level [string map {sfu_ {}} $::env(DESIGN_NAME)]
set report_file $::env(REPORTS_DIR)/clone_$level.rpt
set max_loads [expr {[info exists ::env(CLONE_MAX_LOADS)] ? $::env(CLONE_MAX_LOADS) : 32}]
set slack_window [expr {[info exists ::env(CLONE_SLACK_WINDOW)] ? $::env(CLONE_SLACK_WINDOW) : 25}]
set cluster_gap [expr {[info exists ::env(CLONE_CLUSTER_GAP)] ? $::env(CLONE_CLUSTER_GAP) : 15}]
set min_loads [expr {[info exists ::env(CLONE_MIN_LOADS)] ? $::env(CLONE_MIN_LOADS) : 4}]

proc is_buffer {inst} {
  expr {[regexp {^BUF} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]}
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The sinks of a net are the input pins behind its buffers. A buffer that
# drives a port is a sink itself, so that ports keep their buffers.
proc tree_of {net} {
  set sinks {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [output_of $inst]
    if {[is_buffer $inst] && $output ne "NULL" && [$output getNet] ne "NULL" && ![llength [[$output getNet] getBTerms]]} {
      lassign [tree_of [$output getNet]] inner_sinks inner_buffers
      lappend sinks {*}$inner_sinks
      lappend buffers $inst {*}$inner_buffers
    } else {
      lappend sinks $iterm
    }
  }
  list $sinks $buffers
}

# Registers behind a clock gate carry no reset, so a clone of one would
# differ from its original until the gate first opens. They are reported but
# not cloned.
proc gated {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return 0
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return 0
}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y
}

proc spread {iterms units} {
  if {![llength $iterms]} {
    return {0 0}
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  list [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $units}] \
    [expr {double([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $units}]
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

proc radius {iterms center} {
  lassign $center center_x center_y
  set sum 0.0
  foreach iterm $iterms {
    lassign [location $iterm] x y
    set sum [expr {$sum + ($x - $center_x) ** 2 + ($y - $center_y) ** 2}]
  }
  expr {sqrt($sum / [llength $iterms])}
}

proc pin_slack {inst pin} {
  set slack [get_property [sta::find_pin "[$inst getName]/$pin"] slack_max]
  expr {$slack eq "" || $slack eq "INF" ? 1e9 : $slack}
}

# two means, seeded at the ends of the longer side
proc two_means {iterms} {
  lassign [spread $iterms 1] width height
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index 1 [lmap iterm $iterms { list $iterm [lindex [location $iterm] $axis] }]]
  set centers [list [location [lindex $sorted 0 0]] [location [lindex $sorted end 0]]]
  for {set pass 0} {$pass < 20} {incr pass} {
    set groups {{} {}}
    foreach iterm $iterms {
      lassign [location $iterm] x y
      set near 0
      set best {}
      foreach center $centers index {0 1} {
        set distance [expr {([lindex $center 0] - $x) ** 2 + ([lindex $center 1] - $y) ** 2}]
        if {$best eq {} || $distance < $best} {
          set best $distance
          set near $index
        }
      }
      lset groups $near [concat [lindex $groups $near] [list $iterm]]
    }
    if {![llength [lindex $groups 0]] || ![llength [lindex $groups 1]]} {
      break
    }
    set moved [list [centroid [lindex $groups 0]] [centroid [lindex $groups 1]]]
    if {$moved eq $centers} {
      break
    }
    set centers $moved
  }
  return $groups
}

# halves at the median of the longer side
proc bisect {iterms} {
  lassign [spread $iterms 1] width height
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lmap item [lsort -real -index 1 [lmap iterm $iterms { list $iterm [lindex [location $iterm] $axis] }]] {
    lindex $item 0
  }]
  set half [expr {[llength $sorted] / 2}]
  list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
}

# Sinks split into two means where those lie apart (centres at least the gap
# and twice the wider group's radius apart, with the minimum in each), and at
# the median while a group holds more than the limit. A critical register is
# split at least once.
proc partition {iterms max_loads min_loads gap force} {
  if {[llength $iterms] < 2} {
    return [list $iterms]
  }
  set groups [two_means $iterms]
  set separated 0
  if {[llength [lindex $groups 0]] && [llength [lindex $groups 1]]} {
    lassign [centroid [lindex $groups 0]] x0 y0
    lassign [centroid [lindex $groups 1]] x1 y1
    set distance [expr {hypot($x1 - $x0, $y1 - $y0)}]
    set wider [expr {max([radius [lindex $groups 0] [list $x0 $y0]], [radius [lindex $groups 1] [list $x1 $y1]])}]
    set smaller [expr {min([llength [lindex $groups 0]], [llength [lindex $groups 1]])}]
    set separated [expr {$distance >= $gap && $distance >= 2 * $wider && $smaller >= $min_loads}]
  }
  if {!$separated && [llength $iterms] > $max_loads} {
    set groups [bisect $iterms]
  } elseif {!$separated && !$force} {
    return [list $iterms]
  } elseif {!$separated} {
    set groups [bisect $iterms]
  }
  concat [partition [lindex $groups 0] $max_loads $min_loads $gap 0] \
    [partition [lindex $groups 1] $max_loads $min_loads $gap 0]
}

proc place_at {block inst center} {
  set master [$inst getMaster]
  set core [$block getCoreArea]
  lassign $center x y
  set x [expr {int($x) - [$master getWidth] / 2}]
  set y [expr {int($y) - [$master getHeight] / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc figures {inst units} {
  set net [[$inst findITerm QN] getNet]
  lassign [tree_of $net] sinks
  set pins 0
  foreach iterm [$net getITerms] {
    incr pins [$iterm isInputSignal]
  }
  incr pins [llength [$net getBTerms]]
  lassign [spread $sinks $units] width height
  list $pins [llength $sinks] $width $height [pin_slack $inst QN]
}

# steering registers
set patterns $::env(CLONE_REGISTERS)
set registers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pattern $patterns {
    if {[regexp $pattern [$inst getName]]} {
      lappend registers $inst
      break
    }
  }
}
if {![llength $registers]} {
  error "clone registers: no register matches $patterns"
}

# placed timing
estimate_parasitics -placement
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]

set rows {}
set clone_count 0
set plans {}
foreach register $registers {
  set net [[$register findITerm QN] getNet]
  lassign [figures $register $units] pins sink_count width height slack
  lassign [tree_of $net] sinks buffers

  # Scan-in pins and port buffers stay on the original, so that the chain
  # passes through it.
  set fixed {}
  set free {}
  foreach iterm $sinks {
    if {[[$iterm getMTerm] getName] eq "SI" || [[$iterm getInst] isDoNotTouch] || [is_buffer [$iterm getInst]]} {
      lappend fixed $iterm
    } else {
      lappend free $iterm
    }
  }
  # A register is split where its sinks lie in separate clusters, number more
  # than the limit, or where its slack is within the window of the stage's
  # worst and its sinks are spread.
  set critical [expr {$slack <= $worst + $slack_window}]
  set force [expr {$critical && [llength $free] >= 2 * $min_loads && $width + $height >= $cluster_gap}]
  set groups [partition $free $max_loads $min_loads [expr {$cluster_gap * $units}] $force]
  set reason [expr {[llength $groups] > 1 ? ([llength $free] > $max_loads ? "loads" : ($force ? "slack" : "clusters")) : "none"}]
  if {[llength $groups] > 1 && [gated $register]} {
    set groups [list $free]
    set reason "gated ($reason)"
  }
  lappend rows [list [$register getName] $pins $sink_count $width $height $slack [expr {[llength $groups] - 1}] $reason]
  if {[llength $groups] > 1} {
    lappend plans [list $register $buffers $fixed $groups]
  }
}

# buffer trees
# Every tree comes down before the first clone is made, since a scan link
# behind one of these buffers may be the scan-in net of another register.
foreach plan $plans {
  lassign $plan register buffers fixed groups
  set net [[$register findITerm QN] getNet]
  foreach iterm [concat $fixed {*}$groups] {
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  foreach buffer $buffers {
    set output [[output_of $buffer] getNet]
    odb::dbInst_destroy $buffer
    if {$output ne "NULL" && ![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
      odb::dbNet_destroy $output
    }
  }
}

# clones
# Each clone is the original's master on the original's D, CLK, SE and SI
# nets, so it holds the same value in function and scan modes alike. QN is
# the inverted output on both, so the sinks keep their polarity.
set cloned {}
foreach plan $plans {
  lassign $plan register buffers fixed groups

  # the original keeps the group nearest to it
  set box [$register getBBox]
  set home [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set nearest 0
  set best {}
  set index -1
  foreach group $groups {
    incr index
    lassign [centroid $group] x y
    set distance [expr {hypot($x - [lindex $home 0], $y - [lindex $home 1])}]
    if {$best eq {} || $distance < $best} {
      set best $distance
      set nearest $index
    }
  }

  set copies [list $register]
  set number 0
  set index -1
  foreach group $groups {
    if {[incr index] == $nearest} {
      continue
    }
    incr number
    regexp {^([^$]*)(.*)$} [$register getName] -> stem suffix
    set name "${stem}_copy$number$suffix"
    set clone [odb::dbInst_create $block [$register getMaster] $name]
    foreach iterm [$register getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin ne "QN" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        [$clone findITerm $pin] connect [$iterm getNet]
      }
    }
    set clone_net [odb::dbNet_create $block "${stem}_copy${number}_qn"]
    [$clone findITerm QN] connect $clone_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $clone_net
    }
    place_at $block $clone [centroid $group]
    lappend copies $clone
    incr clone_count
  }
  lappend cloned $copies
}
global_connect

# Sinks that came off a buffer tree may break slew or capacitance limits
# until the tree is built again over the clones.
if {[llength $plans]} {
  estimate_parasitics -placement
  repair_design_helper
  detailed_placement
  optimize_mirroring
  check_placement -verbose
}
estimate_parasitics -placement
set worst_after [sta::time_sta_ui [sta::worst_slack_cmd max]]

# report
set channel [open $report_file w]
puts $channel "steering registers: [llength $registers], cloned: [llength $plans], clones: $clone_count"
puts $channel [format "worst slack of the stage: %.1f ps before, %.1f ps after" $worst $worst_after]
puts $channel "limits: $min_loads to $max_loads sinks a copy, slack window $slack_window ps, cluster gap $cluster_gap um"
puts $channel ""
puts $channel "before"
puts $channel [format "%-56s %5s %6s %16s %9s %7s  %s" register pins sinks "spread (um)" "slack" clones reason]
foreach row $rows {
  lassign $row name pins sink_count width height slack clones reason
  puts $channel [format "%-56s %5d %6d %7.1f x %6.1f %9.1f %7d  %s" $name $pins $sink_count $width $height $slack $clones $reason]
}
puts $channel ""
puts $channel "after"
puts $channel [format "%-56s %5s %6s %16s %9s" copy pins sinks "spread (um)" "slack"]
foreach copies $cloned {
  foreach inst $copies {
    lassign [figures $inst $units] pins sink_count width height slack
    puts $channel [format "%-56s %5d %6d %7.1f x %6.1f %9.1f" [$inst getName] $pins $sink_count $width $height $slack]
  }
}
close $channel
puts "clone registers: [llength $plans] of [llength $registers] steering registers cloned, $clone_count clones, see $report_file"
