# Chain 2t+k runs from scan_in through tile t's own chain k, whose input the
# RTL already connects, and then through one of sixteen strips of the band's
# core flops, cut west to east at equal counts, to scan_out. The strips of
# chains 2t and 2t+1 lie under or near tile t. Chain 16 holds the register
# domain.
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

  # The RTL ties scan_out low; the port leaves its tie for the last QN.
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  $bterm disconnect
  if {[llength [$old getBTerms]] == 0} {
    foreach iterm [$old getITerms] {
      if {![string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        error "scan stitch: $port was driven by [[$iterm getInst] getName]"
      }
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $old
  }
  $bterm connect $link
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
set per_chain [expr {int(ceil(double([llength $core_flops]) / $chains))}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set slot [expr {$chain / 2}]
  set k [expr {$chain % 2}]
  set strip [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set tile_out [[$block findInst u_tile_$slot] findITerm "scan_out\[$k\]"]
  if {[$tile_out getNet] eq "NULL"} {
    $tile_out connect [odb::dbNet_create $block "u_tile_${slot}_scan_out_$k"]
  }
  link_chain $block [$tile_out getNet] [snake $strip 0] "scan_out\[$chain\]"
  puts "scan stitch: chain $chain holds tile $slot chain $k and [llength $strip] flops"
}

# register-domain chain
set scan_input [$block findBTerm "scan_in\[16\]"]
if {[$scan_input getNet] eq "NULL"} {
  $scan_input connect [odb::dbNet_create $block "scan_in\[16\]"]
}
set first [$scan_input getNet]
link_chain $block $first [snake $register_flops 1] "scan_out\[16\]"
puts "scan stitch: chain 16 holds [llength $register_flops] flops, $kept synchronizer flops kept off"
