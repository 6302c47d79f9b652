# Final timing

# Report the slack by group on extracted parasitics
source $::env(ROA_ROOT)/flow/timing.tcl
report_slack_table $::env(REPORTS_DIR)/6_final_timing.rpt
