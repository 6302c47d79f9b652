# Post-route repair

source $::env(ROA_ROOT)/flow/timing.tcl
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Repair slew, load and setup on the slow corner's extraction, and reroute what changed. The repair only
# starts on a pin over its limit, so the design's slew limit is lowered by the margin for its length. Hold
# is repaired in the same call: where it was skipped, the rounds that cleared the last three slew pins of one
# layout cost 0.028 ns of hold, were undone for it, and left those pins over the limit.
set slew_limit 0.75
set_max_transition [expr {$slew_limit * (1 - $::env(ROUTED_SLEW_MARGIN) / 100.0)}] [current_design]
repair_routed_timing -extract_args [list -ext_model_file $rules.max.calibre] -setup_margin $::env(ROUTED_SETUP_MARGIN) \
  -more_rounds -design_args [list -cap_margin $::env(ROUTED_SLEW_MARGIN)] -route_args $::all_args
set_max_transition $slew_limit [current_design]

# Repair hold on the fast corner's extraction
repair_routed_timing -extract_args [list -ext_model_file $rules.min.calibre] -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -skip_design -route_args $::all_args

# Report the slack and the limits on the kit's extraction, with the test controls lifted for the limits
read_kit_parasitics $::env(RESULTS_DIR)/5_2_route
report_slack_table $::env(REPORTS_DIR)/5_2_route_timing.rpt
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/5_2_route_electrical.rpt
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts "electrical: [regexp -all {VIOLATED} [exec cat $::env(REPORTS_DIR)/5_2_route_electrical.rpt]] misses"

write_def $::env(RESULTS_DIR)/5_2_route.def
