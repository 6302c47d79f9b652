# Antenna repair and global route results

# Repair antennas with a margin, since the SRAM inputs are counted only from their copied LEF
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/5_1_antennas.rpt

# Report the slack by group on global-route parasitics
estimate_parasitics -global_routing
source $::env(ROA_ROOT)/flow/timing.tcl
report_slack_table $::env(REPORTS_DIR)/5_1_grt_timing.rpt

write_def $::env(RESULTS_DIR)/5_1_grt.def
