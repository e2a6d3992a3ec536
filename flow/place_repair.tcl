# Setup is repaired once the cells are legal, so that the placement is
# judged with sized cells and buffered wires, before the clock tree exists.
# The bars on cells are not kept in the database, so they are set again.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
estimate_parasitics -placement

set timing_report $::env(REPORTS_DIR)/3_repaired.rpt
report_worst_slack -max > $timing_report
report_tns >> $timing_report
report_checks -path_delay max -group_path_count 20 -format end >> $timing_report
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} >> $timing_report
