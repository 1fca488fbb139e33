source [file dirname [info script]]/load.tcl

set limit [limit STAGE_SPREAD_PS 90]

read_cells
define_corners slow
read_timing_libraries slow
read_layout
set missing [read_parasitics slow]
read_constraints

# registers of each stage, by the t1_ to t8_ names of the RTL
set stage_pins {}
set others 0
foreach pin [all_registers -data_pins] {
  if {[get_property $pin lib_pin_name] ne "D"} {
    continue
  }
  if {[regexp {(?:^|[./])t([1-8])_[^./]*$} [get_full_name [get_cells -of_objects $pin]] -> stage]} {
    dict lappend stage_pins $stage $pin
  } else {
    incr others
  }
}

# worst path into each stage at SS
# A stage's figure is the period that its worst path needs, which is the
# period less the worst slack, so clock skew and setup time are counted too.
set period [get_property [get_clocks clk] period]
set needs {}
puts [format "%-6s %9s %9s %9s  %s" stage registers slack needs endpoint]
for {set stage 1} {$stage <= 8} {incr stage} {
  if {![dict exists $stage_pins $stage]} {
    error "no register of stage T$stage found"
  }
  set pins [dict get $stage_pins $stage]
  set worst {}
  foreach path [find_timing_paths -path_delay max -to $pins -group_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    error "no timed path ends at stage T$stage"
  }
  set slack [get_property $worst slack]
  set need [expr {$period - $slack}]
  if {$stage > 1} {
    dict set needs $stage $need
  }
  puts [format "T%-5d %9d %9.1f %9.1f  %s" $stage [llength $pins] $slack $need [get_full_name [get_property $worst endpoint]]]
}
puts "registers outside T1 to T8: $others"

set slowest [tcl::mathfunc::max {*}[dict values $needs]]
set spread 0.0
dict for {stage need} $needs {
  set gap [expr {$slowest - $need}]
  set spread [expr {max($spread, $gap)}]
  if {$gap > $limit} {
    puts [format "T%d needs %.1f ps, %.1f ps less than the slowest stage" $stage $need $gap]
  }
}
puts "T1 is the input register and is shown only."
verdict "stage_balance [setting DESIGN]" [format "T2 to T8 within %.1f ps of the slowest stage, %d drivers without parasitics" $spread $missing] \
  "$limit ps and none without" [expr {$spread <= $limit && !$missing}]
