source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/3_place_top.rpt
file delete $report

# size
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
}
set summary [open $report a]
puts $summary [format "placed cells %d, cell area %.0f um2, band rows %.0f um2, band utilization %.1f%%" \
  $cells $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]
close $summary

# setup at SS, hold at both corners
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -scenes fast -format end -group_path_count 10 -digits 1 >> $report

# path classes
source $::env(FLOW_TOP_DIR)/report_classes.tcl
report_path_classes $report

# op_valid to the westmost IN clock gate
# Every slot's IN register has its own gate, enabled by op_valid and that
# slot's ready copy. The gate farthest from the east-end pin is the one to
# watch.
set westmost ""
set westmost_x ""
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match *u_in_gate* [$inst getName]]} {
    set x [lindex [$inst getLocation] 0]
    if {$westmost eq "" || $x < $westmost_x} {
      set westmost [$inst getName]
      set westmost_x $x
    }
  }
}
if {$westmost eq ""} {
  error "no IN clock gate found"
}
report_checks -from [get_ports op_valid] -to [get_pins $westmost/ENA] -scenes slow \
  -format full_clock -fields {slew capacitance fanout} -digits 1 >> $report

# routability
# A global route of the placed design, kept only for its overflow and the
# timing of its wires.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/3_place_top_congestion.rpt
estimate_parasitics -global_routing
set summary [open $report a]
puts $summary "\nafter a trial global route"
close $summary
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 1 >> $report
