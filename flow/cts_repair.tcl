# The port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]

# repair
# Where HOLD_AFTER_GLOBAL_ROUTE is set, hold waits for global route, whose
# estimates follow the extraction rules.
estimate_parasitics -placement
if {[info exists ::env(HOLD_AFTER_GLOBAL_ROUTE)] && $::env(HOLD_AFTER_GLOBAL_ROUTE)} {
  set hold_margin $::env(HOLD_SLACK_MARGIN)
  set ::env(HOLD_SLACK_MARGIN) -100
  repair_timing_helper -setup
  set ::env(HOLD_SLACK_MARGIN) $hold_margin
} else {
  repair_timing_helper
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# report
set timing_report $::env(REPORTS_DIR)/4_repaired.rpt
report_worst_slack -max > $timing_report
report_tns -max >> $timing_report
report_worst_slack -min >> $timing_report
report_tns -min >> $timing_report
report_checks -path_delay max -group_path_count 10 -format end >> $timing_report
report_checks -path_delay min -group_path_count 10 -format end >> $timing_report
