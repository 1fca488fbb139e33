# Every DFFHQN flop becomes the SDFH of its size and threshold, whose QN has
# the same sense when SE is 0. The kit's twins differ in their pins, so each
# flop is rebuilt under its own name rather than swapped in place.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} {
    continue
  }
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "scan swap: no SDFHx${size}_ASAP7_75t_$vt for $name"
  }

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![string match SDFH* [[$inst getMaster] getName]]} {
    incr plain
  }
}
puts "scan swap: $swapped flops now scan flops, $plain other sequential cells"
