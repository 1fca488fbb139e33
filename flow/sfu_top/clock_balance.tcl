source [file join [file dirname [info script]] clock_arrival.tcl]

# The tree builder balances the branches behind the clock gates only coarsely,
# and the collector's gather, delay and OUT registers each hang on a gate of
# their own, with direct paths between them. Every gated branch is therefore
# brought to the arrival of the tile's registers in its slot at FF, which is
# the arrival at the tile's clock pin plus the insertion delay that the tile's
# view gives. The arrival is taken at the gate's registers, so the gate's own
# delay counts. A gate takes its clock from the net of the slot's tree that
# brings its registers nearest to that arrival. Where every net is too early,
# a delay buffer goes on the gate's clock pin and takes the best net in turn.
set block [ord::get_db_block]
set ::balance_tolerance 3.0
set balance_cell BUFx4_ASAP7_75t_L

# up to eight clock pins of the registers behind a gate, spread over them
proc gate_sinks {gate} {
  set pins {}
  set wave [list [[$gate findITerm GCLK] getNet]]
  while {[llength $wave]} {
    set next {}
    foreach net $wave {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
          lappend pins [$inst getName]/[[$iterm getMTerm] getName]
        } elseif {[$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set wave $next
  }
  set step [expr {max(1, [llength $pins] / 8)}]
  set sample {}
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    lappend sample [get_pins [lindex $pins $index]]
  }
  return $sample
}

proc branch_arrival {pins scene} {
  mean [lmap pin $pins { clock_arrival $pin $scene }]
}

# Connects one input of a branch to the net of the slot's tree that brings the
# branch's registers nearest to the target, and returns their arrival.
proc best_source {iterm sinks target nets} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set best [$iterm getNet]
  set arrival [branch_arrival $sinks fast]
  set want [expr {[clock_arrival $pin fast] + $target - $arrival}]
  set ranked {}
  foreach net $nets {
    set time [clock_arrival [driver_pin $net] fast]
    if {$time ne "" && $net ne $best} {
      lappend ranked [list [expr {abs($time - $want)}] $net]
    }
  }
  foreach item [lrange [lsort -real -index 0 $ranked] 0 5] {
    if {abs($target - $arrival) <= $::balance_tolerance} {
      break
    }
    $iterm disconnect
    $iterm connect [lindex $item 1]
    estimate_parasitics -placement
    set trial [branch_arrival $sinks fast]
    if {abs($target - $trial) < abs($target - $arrival)} {
      set arrival $trial
      set best [lindex $item 1]
    }
  }
  $iterm disconnect
  $iterm connect $best
  estimate_parasitics -placement
  branch_arrival $sinks fast
}

estimate_parasitics -placement
set buffered 0
set spread {}
for {set slot 0} {$slot < 8} {incr slot} {
  set tile_pin [get_pins u_tile_$slot/clk]
  set target [expr {[clock_arrival $tile_pin fast] + [tile_insertion $tile_pin fast]}]
  set nets [ungated_nets [$block findNet clk_tap_$slot]]
  set gates {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
      }
    }
  }

  foreach gate $gates {
    set sinks [gate_sinks $gate]
    if {[llength $sinks] == 0} {
      continue
    }
    set before [branch_arrival $sinks fast]
    set input [$gate findITerm CLK]
    set arrival [best_source $input $sinks $target $nets]

    # delay buffers at the gate's clock pin
    set box [$gate getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    set delays 0
    while {$target - $arrival > $::balance_tolerance && $delays < 4} {
      set pin [get_pins [[$input getInst] getName]/[[$input getMTerm] getName]]
      insert_buffer -buffer_cell $balance_cell -load_pins $pin -location $location \
        -buffer_name gate_delay_$slot -net_name gate_clock_$slot
      foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set input [[$iterm getInst] findITerm A]
        }
      }
      incr delays
      incr buffered
      estimate_parasitics -placement
      set arrival [best_source $input $sinks $target $nets]
    }
    lappend spread $arrival
    puts [format "clock balance: %s from %s with %d delay buffers, %.1f to %.1f ps at FF against %.1f" \
      [$gate getName] [[$input getNet] getName] $delays $before $arrival $target]
  }
}
puts [format "clock balance: %d gated branches within %.1f ps at FF, %d delay buffers" [llength $spread] \
  [expr {[tcl::mathfunc::max {*}$spread] - [tcl::mathfunc::min {*}$spread]}] $buffered]

# delay buffers legalized before the tree is fixed in place
detailed_placement
