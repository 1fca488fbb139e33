# Global placement leaves a gate's clock net out of its wire length, so the IN
# gates gathered at op_valid at the east end, far from the registers that they
# clock. Each clock gate moves to the centre of its registers, which puts the
# long wire on its enable, where the op_valid budget counts it, and keeps the
# gated branch short for the tree. An SRAM's gate goes to its clock pin.
# Detailed placement legalizes them.
set block [ord::get_db_block]

set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set x 0
  set y 0
  set sinks 0
  foreach iterm [$net getITerms] {
    set sink [$iterm getInst]
    if {$sink eq $inst} {
      continue
    }
    set box [$sink getBBox]
    if {[[$sink getMaster] isBlock]} {
      set box [$iterm getBBox]
    }
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr sinks
  }
  if {$sinks == 0} {
    continue
  }
  $inst setLocation [expr {$x / $sinks}] [expr {$y / $sinks}]
  incr moved
}
puts "clock gates: $moved moved to the centre of their registers"
