# Timing repair behind the clock tree

# Read the constraints again, so that the port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
source $::env(ROA_SDC)
set_propagated_clock [all_clocks]

# Repair setup and hold at both corners, then legalize
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# Report the tree and the slack by group
source $::env(ROA_ROOT)/flow/timing.tcl
check_constraints_behind_tree $::env(REPORTS_DIR)/4_check_setup.rpt
report_clock_skew -digits 3 > $::env(REPORTS_DIR)/4_clock_skew.rpt
report_slack_table $::env(REPORTS_DIR)/4_cts_timing.rpt

write_def $::env(RESULTS_DIR)/4_cts.def
