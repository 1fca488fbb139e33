source [file join [file dirname [info script]] slots.tcl]

# clk runs from its west pin along the band's middle row to the root at the
# band's centre, through repeaters that drive no sink. From the root, branches
# of two, one and half a slot pitch reach one tap per slot, so every tap sees
# the same wire and the same number of buffers. The tree builder keeps this
# part, which is fixed, and grows a balanced tree under each tap, through the
# clock gates and against the tile's own insertion delay. The SRAMs' clock
# gates stay off until the tree stands, because the builder would put the
# SRAM pins behind them on a macro tree of their own.
set tree_master [$db findMaster BUFx12f_ASAP7_75t_L]
set core_x0 [ord::dbu_to_microns [$core xMin]]

# The buffer takes the name of the net that it drives and a suffix, since a
# netlist reader refuses a cell and a net of one name.
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master ${name}_buffer]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $output
}

# sinks off the port
set port_net [[$block findBTerm clk] getNet]
set sinks {}
set sram_clocks 0
foreach iterm [$port_net getITerms] {
  if {[regexp {^u_ram_\d+\.} [[$iterm getInst] getName]]} {
    incr sram_clocks
  } else {
    lappend sinks $iterm
  }
  $iterm disconnect
}

# trunk
# Repeaters stand at most 60 um apart and never over an SRAM, which covers
# the middle row in every slot.
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[ord::dbu_to_microns [$box xMin]] - $clock_clearance}] \
      [expr {[ord::dbu_to_microns [$box xMax]] + $clock_clearance}]]
  }
}
set trunk_start [expr {$core_x0 + 2.0}]
set trunk_count [expr {int(ceil(($clock_root - $trunk_start) / 60.0))}]
set net $port_net
set tree_nets [list [$port_net getName]]
for {set index 0} {$index < $trunk_count} {incr index} {
  set x [expr {$trunk_start + $index * ($clock_root - $trunk_start) / $trunk_count}]
  foreach span $blocked {
    lassign $span low high
    if {$x > $low && $x < $high} {
      set x [expr {$x - $low < $high - $x ? $low : $high}]
    }
  }
  set net [clock_buffer clk_trunk_$index $tree_master $x $clock_y $net]
  lappend tree_nets clk_trunk_$index
}

# balanced branches
set parents [list [clock_buffer clk_root $tree_master $clock_root $clock_y $net]]
lappend tree_nets clk_root
set depth [expr {[llength $clock_levels] - 1}]
for {set level 1} {$level <= $depth} {incr level} {
  set nodes {}
  set index 0
  foreach x [lindex $clock_levels $level] {
    set name [expr {$level == $depth ? "clk_tap_$index" : "clk_branch_${level}_$index"}]
    lappend nodes [clock_buffer $name $tree_master $x $clock_y [lindex $parents [expr {$index / 2}]]]
    if {$level < $depth} {
      lappend tree_nets $name
    }
    incr index
  }
  set parents $nodes
}
set taps $parents

# each sink on the tap of its slot
set first_tap [lindex $clock_taps 0]
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[regexp {^u_tile_(\d+)$} [$inst getName] -> slot]} {
    $iterm connect [lindex $taps $slot]
    continue
  }
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set slot [expr {max(0, min($slot_count - 1, int(round(($x - $first_tap) / $slot_pitch))))}]
  $iterm connect [lindex $taps $slot]
}
puts "clock tree: [llength $sinks] sinks on $slot_count taps, $sram_clocks SRAM clock gates held off"

# The hand-placed part is legalized and then fixed, so that the tree builder
# and the repairs leave it standing.
detailed_placement
set hand_cells [lmap inst [$block getInsts] {
  if {![regexp {^clk_(trunk|root|branch|tap)} [$inst getName]]} continue
  $inst setPlacementStatus FIRM
  $inst getName
}]
global_connect
set_dont_touch [get_cells $hand_cells]
set_dont_touch [get_nets $tree_nets]

# The trunk and branches are long and carry every edge, so they keep double
# spacing. ASAP7's layers take no wider wire without wider cuts.
create_ndr -name clock_trunk -spacing *2
foreach name $tree_nets {
  assign_ndr -ndr clock_trunk -net $name
}
