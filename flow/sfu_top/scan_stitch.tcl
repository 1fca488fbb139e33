# Chain 2t+k runs from scan_in through tile t's own chain k, whose input the
# RTL already connects, and then through one of sixteen strips of the band's
# core flops, cut west to east at counts that differ by one at most, to
# scan_out. The strips of chains 2t and 2t+1 lie under or near tile t. Chain
# 16 holds the register domain.
source [file join [file dirname [info script]] slots.tcl]

proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set input NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set input [[$iterm getInst] findITerm CLK]
        if {$input eq "NULL"} {
          set input [[$iterm getInst] findITerm A]
        }
      }
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "scan stitch: no clock port behind [$flop getName]"
}

proc snake {flops rising} {
  set band [ord::microns_to_dbu [expr {8 * 0.27}]]
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {$rising ? $y / $band : -($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# A port that switches meets a buffer and nothing else. Each new buffer stands
# at its pin, and detailed placement legalizes it.
proc port_buffer {block port inner} {
  set bterm [$block findBTerm $port]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set name "[string map {[ _ ] {}} $port]_buffer"
  set buffer [odb::dbInst_create $block $master $name]
  set outer [$bterm getNet]
  if {$outer eq "NULL"} {
    set outer [odb::dbNet_create $block $port]
    $bterm connect $outer
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $outer
  }
  set core [$block getCoreArea]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$pin xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$pin yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# The RTL ties scan_out low. The tie goes, with a port buffer on it.
proc drop_tie {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      drop_tie $input
    } elseif {[string match TIELO* $master]} {
      odb::dbInst_destroy $inst
    } else {
      error "scan stitch: [$net getName] is driven by [$inst getName]"
    }
  }
  odb::dbNet_destroy $net
}

proc link_chain {block first_net flops port} {
  set link $first_net
  foreach flop $flops {
    [$flop findITerm SI] connect $link
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
    }
    set link [$output getNet]
  }

  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  $bterm disconnect
  drop_tie $old
  port_buffer $block $port $link
}

# synchronizer flops stay off the chains, their scan input tied to their data
set core_flops {}
set register_flops {}
set kept 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp {reset_sync\.|_sync\.first_q} [$inst getName]]} {
    [$inst findITerm SI] connect [[$inst findITerm D] getNet]
    incr kept
  } elseif {[clock_port $inst] eq "reg_clk"} {
    lappend register_flops $inst
  } else {
    lappend core_flops [list [lindex [$inst getLocation] 0] $inst]
  }
}
set core_flops [lmap item [lsort -integer -index 0 $core_flops] { lindex $item 1 }]

# core chains
set chains [expr {2 * $slot_count}]
set total [llength $core_flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set slot [expr {$chain / 2}]
  set k [expr {$chain % 2}]
  set strip [lrange $core_flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
  set tile_out [[$block findInst u_tile_$slot] findITerm "scan_out\[$k\]"]
  if {[$tile_out getNet] eq "NULL"} {
    $tile_out connect [odb::dbNet_create $block "u_tile_${slot}_scan_out_$k"]
  }
  link_chain $block [$tile_out getNet] [snake $strip 0] "scan_out\[$chain\]"
  puts "scan stitch: chain $chain holds tile $slot chain $k and [llength $strip] flops"
}

# register-domain chain
set first [odb::dbNet_create $block scan_in_16_buffered]
port_buffer $block "scan_in\[16\]" $first
link_chain $block $first [snake $register_flops 1] "scan_out\[16\]"
puts "scan stitch: chain 16 holds [llength $register_flops] flops, $kept synchronizer flops kept off"
global_connect
