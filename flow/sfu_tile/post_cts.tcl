# Port budgets count from the mean clock arrival, which the SDC finds only
# once the tree is built, so it is read again here before timing repair.
set ::clock_tree_built 1
source $::env(PROJECT_SDC)

# scan_en is left free, so that timing repair sees the scan paths of shift
# mode as well as the functional ones.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

report_clock_skew > $::env(REPORTS_DIR)/4_clock_skew.rpt
report_worst_slack -max > $::env(REPORTS_DIR)/4_slack.rpt
report_worst_slack -min >> $::env(REPORTS_DIR)/4_slack.rpt
report_tns >> $::env(REPORTS_DIR)/4_slack.rpt
