source [file dirname [info script]]/load.tcl

set limit [limit SLVT_LIMIT_PCT 25]

read_cells
set block [read_layout]

# Cells are the standard cells with a function: taps, fillers and decaps are
# left out, and so are macros, which count at their own level.
set counts [dict create L 0 R 0 SL 0 SRAM 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP CORE_ANTENNACELL}} {
    continue
  }
  set name [$master getName]
  if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $name -> flavor]} {
    error "cell [$inst getName] is a $name, of no known threshold flavour"
  }
  dict incr counts $flavor
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  error "[setting DEF_FILE] holds no standard cells"
}
foreach {flavor label} {SL SLVT L LVT R RVT SRAM SRAM} {
  puts [format "%-5s %7d  %5.1f%%" $label [dict get $counts $flavor] [expr {100.0 * [dict get $counts $flavor] / $total}]]
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
verdict "slvt_share [setting DESIGN]" [format "SLVT %.1f%% of %d cells" $share $total] "$limit%" [expr {$share <= $limit}]
