# The scan flops are split by position into as many chains as there are
# scan_in ports, west to east. Each chain climbs the half of its strip nearer
# its scan_in pin and comes back down the other half, in bands of eight rows
# that alternate direction, so that every link is short.
set block [ord::get_db_block]
set band [expr {int(8 * 0.27 * [$block getDbUnitsPerMicron])}]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create $block $name]
  }
  return [$bterm getNet]
}

proc pin_of {inst output} {
  foreach iterm [$inst getITerms] {
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

proc buffer_port {block name stem} {
  set bterm [$block findBTerm $name]
  set port_net [$bterm getNet]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set loads [$port_net getITerms]
  if {$input && [llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    return
  }
  set driver [driver_of $port_net]
  if {!$input && $driver ne "NULL" && [is_buffer [$driver getInst]]} {
    return
  }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] ${stem}_buffer]
  set inner [odb::dbNet_create $block ${stem}_buffered]
  if {$input} {
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $inner
    }
  } else {
    $bterm disconnect
    $bterm connect $inner
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $inner

  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc snake {flops band rising} {
  set keyed {}
  foreach flop $flops {
    lassign [center $flop] x y
    set row [expr {$rising ? $y / $band : -($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $flop]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list [lindex [center $inst] 0] $inst]
  }
}
set flops [lmap item [lsort -integer -index 0 $flops] { lindex $item 1 }]

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains == 0 || [llength $flops] == 0} {
  error "scan stitch: $chains chains for [llength $flops] scan flops"
}

set per_chain [expr {int(ceil(double([llength $flops]) / $chains))}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set split [expr {[llength $strip] / 2}]
  set west [lrange $strip 0 [expr {$split - 1}]]
  set east [lrange $strip $split end]

  # climb the half nearer the chain's input, then come down the other
  set pin [lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0]
  if {[[$pin getBBox] xMin] < [lindex [center [lindex $east 0]] 0]} {
    set order [concat [snake $west $band 1] [snake $east $band 0]]
  } else {
    set order [concat [snake $east $band 1] [snake $west $band 0]]
  }

  # scan_in, or its port buffer, feeds the first flop
  set link [port_net $block "scan_in\[$chain\]"]
  set loads [$link getITerms]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    set link [[pin_of [[lindex $loads 0] getInst] 1] getNet]
  }

  # each QN feeds the next flop's SI
  set index 0
  foreach flop $order {
    [$flop findITerm SI] connect $link
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_chain${chain}_link$index"]
    }
    set link [$output getNet]
    incr index
  }

  # the RTL ties scan_out low, and the tie's loads move to the last QN
  set net [port_net $block "scan_out\[$chain\]"]
  set driver [driver_of $net]
  while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    set net [[pin_of [$driver getInst] 0] getNet]
    set driver [driver_of $net]
  }
  if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
    error "scan stitch: scan_out\[$chain\] is not tied low in the netlist"
  }
  set tie [$driver getInst]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $tie} {
      $iterm disconnect
      $iterm connect $link
    }
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $link
  }
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $net
  puts "scan stitch: chain $chain holds [llength $order] flops"
}

# port buffers
# Port buffering ran before the chains existed and passes over scan_en, which
# case analysis holds, so the scan ports get their buffers here.
for {set chain 0} {$chain < $chains} {incr chain} {
  buffer_port $block "scan_in\[$chain\]" scan_in_$chain
  buffer_port $block "scan_out\[$chain\]" scan_out_$chain
}
buffer_port $block scan_en scan_en
global_connect
