source [file dirname [info script]]/load.tcl

# setup at the slow corner, hold at the fast one
set corner [setting TIMING_CORNER slow]
set check [dict get {slow max fast min} $corner]
set kind [dict get {max setup min hold} $check]
set floor [setting FLAT_SLACK_PS 0]
if {![string is double -strict $floor]} {
  error "FLAT_SLACK_PS is not a number: $floor"
}
set floor [expr {max(0.0, $floor)}]

define_corners $corner
read_timing_libraries $corner
read_verilog [readable [setting TILE_NETLIST_FILE]]
read_verilog [readable [setting TOP_NETLIST_FILE]]
link_design [setting DESIGN sfu_top]

# every leaf cell must be a library cell
set black_boxes 0
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq "NULL"} {
    incr black_boxes
    if {$black_boxes <= 5} {
      puts "no timing model: [get_full_name $cell] ([get_property $cell ref_name])"
    }
  }
}
if {$black_boxes} {
  error "$black_boxes cells have no timing model"
}

set tiles {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "sfu_tile"} {
    lappend tiles [get_full_name $cell]
  }
}
if {![llength $tiles]} {
  error "[setting TOP_NETLIST_FILE] instantiates no sfu_tile"
}
puts "tiles: [join $tiles { }]"

read_spef [readable [setting TOP_SPEF_FILE]]
parasitics_note [setting TOP_SPEF_FILE]
foreach tile $tiles {
  read_spef -path $tile [readable [setting TILE_SPEF_FILE]]
}
parasitics_note [setting TILE_SPEF_FILE]

set missing [missing_parasitics]

read_constraints

# worst path of each group, then the five worst endpoints
puts "corner: $corner, $kind"
puts [format "%-14s %9s  %s" group slack path]
foreach group [sta::path_group_names] {
  foreach path [find_timing_paths -path_delay $check -path_group [list $group] -group_path_count 1] {
    puts [format "%-14s %9.1f  %s to %s" $group [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
puts [format "%9s  %s" slack endpoint]
foreach path [lrange [find_timing_paths -path_delay $check -group_path_count 5 -sort_by_slack] 0 4] {
  puts [format "%9.1f  %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
set worst [sta::time_sta_ui [sta::worst_slack_cmd $check]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $check]]
puts [format "flat %s %s: WNS %.1f ps, TNS %.1f ps" $kind $corner [expr {min(0.0, $worst)}] $total]
verdict "flat_timing [setting DESIGN sfu_top] $kind $corner [setting SIGNOFF_MODE func]" \
  [format "worst slack %.1f ps, %d drivers without parasitics" $worst $missing] \
  [format "%.1f ps or more and none without" $floor] [expr {$worst >= $floor && !$missing}]
