# Antenna repair and global route results

# Repair the test controls again on global-route parasitics, then hold, and route what moved.
# Hold comes last: the repair of the held nets resizes the port buffers of short input paths, which took
# 0.27 ns of hold from the link data inputs at the fast corner after an earlier hold repair.
source $::env(ROA_ROOT)/flow/timing.tcl
time_all_modes
estimate_parasitics -global_routing
global_route -start_incremental
repair_held_nets
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental

# Repair antennas with a margin, since the SRAM inputs are counted only from their copied LEF
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/5_1_antennas.rpt

# Report the slack by group on global-route parasitics
estimate_parasitics -global_routing
report_slack_table $::env(REPORTS_DIR)/5_1_grt_timing.rpt

write_def $::env(RESULTS_DIR)/5_1_grt.def
