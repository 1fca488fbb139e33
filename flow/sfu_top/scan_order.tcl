source [file join [file dirname [info script]] clock_arrival.tcl]

# Once the tree stands, each chain keeps its flops but is linked again in the
# order of their clock arrival at FF, latest first, so that no shift path runs
# into a later clock. The flops of one leaf net share an arrival and are
# linked along the rows. Leaf nets within 4 ps of each other count as equal
# and are taken west to east, which keeps the links short.
set block [ord::get_db_block]
set order_step 4.0
set ::scan_buffers {}

# The scan input that a net reaches, directly or through the buffers that
# repair put on it. Synchronizer flops stay off the chains, their scan input
# tied to their data.
proc scan_load {net} {
  set wave [list $net]
  for {set depth 0} {$depth < 6 && [llength $wave]} {incr depth} {
    set next {}
    foreach net $wave {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && ![regexp {reset_sync\.|_sync\.first_q|_copy[0-9]+} [$inst getName]]} {
          return $iterm
        }
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend ::scan_buffers $inst
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set wave $next
  }
  return NULL
}

# the input that leads from the chain's last flop to its port, through the
# port buffer and any buffers ahead of it that serve the port alone
proc port_load {block port} {
  set net [[$block findBTerm $port] getNet]
  set load NULL
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] || ($load ne "NULL" && $loads > 1)} {
      return $load
    }
    set load [$driver findITerm A]
    set net [$load getNet]
  }
}

proc snake_rows {flops} {
  set band [ord::microns_to_dbu [expr {8 * 0.27}]]
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

estimate_parasitics -placement
set heads {}
for {set chain 0} {$chain < 16} {incr chain} {
  set slot [expr {$chain / 2}]
  lappend heads [[[$block findInst u_tile_$slot] findITerm "scan_out\[[expr {$chain % 2}]\]"] getNet]
}
lappend heads [$block findNet scan_in_16_buffered]

set chain 0
foreach head $heads {
  set flops {}
  set net $head
  while {[set link [scan_load $net]] ne "NULL"} {
    set flop [$link getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  set port [port_load $block "scan_out\[$chain\]"]
  if {$port eq "NULL" || [llength $flops] < 100} {
    error "scan order: chain $chain ends on [$net getName] after [llength $flops] flops, not on its scan_out buffer"
  }

  # leaf groups, latest first
  set clock [expr {$chain == 16 ? "reg_clk" : "clk"}]
  set groups {}
  foreach flop $flops {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set keyed {}
  dict for {leaf members} $groups {
    set times [lmap flop [lrange $members 0 3] { clock_arrival [get_pins [$flop getName]/CLK] fast $clock }]
    set x [mean [lmap flop $members { lindex [$flop getLocation] 0 }]]
    lappend keyed [list [expr {-int(floor([mean $times] / $order_step))}] $x $members]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered {*}[snake_rows [lindex $item 2]]
  }

  # links again
  foreach flop $flops {
    [$flop findITerm SI] disconnect
  }
  set link $head
  foreach flop $ordered {
    [$flop findITerm SI] connect $link
    set link [[$flop findITerm QN] getNet]
  }
  $port disconnect
  $port connect $link
  puts "scan order: chain $chain, [llength $ordered] flops in [dict size $groups] leaf groups"
  incr chain
}

# A register copy that placement added (NAME_copyN) stays off the chains and
# takes its original's scan input again, so that it shadows the original in
# shift mode as well.
set shadowed 0
foreach inst [$block getInsts] {
  if {![regexp {^([^$]*)_copy[0-9]+(.*)$} [$inst getName] -> stem suffix]} {
    continue
  }
  set original [$block findInst "$stem$suffix"]
  if {$original eq "NULL" || [$inst findITerm SI] eq "NULL"} {
    continue
  }
  [$inst findITerm SI] disconnect
  [$inst findITerm SI] connect [[$original findITerm SI] getNet]
  incr shadowed
}
puts "scan order: $shadowed register copies take their original's scan input"

# buffers that served only the old links
set removed 0
set left [lsort -unique $::scan_buffers]
set changed 1
while {$changed} {
  set changed 0
  set kept {}
  foreach inst $left {
    set output [[$inst findITerm Y] getNet]
    set loads 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set changed 1
    } else {
      lappend kept $inst
    }
  }
  set left $kept
}
puts "scan order: $removed buffers of the old links removed"
