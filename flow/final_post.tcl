# Final timing

# Report the slack by group on the kit's extraction, each corner on its own rules
source $::env(ROA_ROOT)/flow/timing.tcl
read_kit_parasitics $::env(RESULTS_DIR)/6_final
report_slack_table $::env(REPORTS_DIR)/6_final_timing.rpt

# List slew, capacitance and fanout misses with the test controls' case analysis lifted, as sign-off reads them
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/6_final_electrical.rpt
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts "electrical: [regexp -all {VIOLATED} [exec cat $::env(REPORTS_DIR)/6_final_electrical.rpt]] misses, see $::env(REPORTS_DIR)/6_final_electrical.rpt"
