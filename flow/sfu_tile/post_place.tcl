source [file dirname [info script]]/../common/place_checks.tcl

# placed timing at SS
set report $::env(REPORTS_DIR)/3_stage_timing.rpt
report_tns -max > $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $report

# worst path into each tile stage, by the t1_ to t8_ register names
set stage_pins {}
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  if {[string match */D $name] && [regexp {(?:^|\.)t([1-8])_} $name -> stage]} {
    dict lappend stage_pins $stage $pin
  }
}
set summary $::env(REPORTS_DIR)/3_stage_summary.rpt
set channel [open $summary w]
puts $channel [format "%-6s %10s %10s  %s" stage arrival slack endpoint]
foreach stage [lsort -integer [dict keys $stage_pins]] {
  set path [lindex [find_timing_paths -path_delay max -to [dict get $stage_pins $stage] -group_path_count 1] 0]
  puts $channel [format "T%-5s %10.1f %10.1f  %s" $stage \
    [sta::time_sta_ui [$path data_arrival_time]] [sta::time_sta_ui [$path slack]] \
    [get_full_name [[$path vertex] pin]]]
  report_checks -path_delay max -to [dict get $stage_pins $stage] -group_path_count 1 >> $report
}
close $channel
source [file dirname [info script]]/../common/clone_registers.tcl
