# Probe, not part of the flow: even out the routed core tree and measure its latency on the kit's extraction
#
# Run as the hook of the final step's fill step on a copy of a routed layout, with the ECO's variables of
# flow/layout.mk, e.g. make -f $FLOW_HOME/Makefile ... do-6_1_fill POST_DENSITY_FILL_TCL=$ROA_ROOT/tools/clock_even_probe.tcl
# TRY_SKEW=0.25. It writes 6_1_try.odb beside the layout and leaves 6_1_fill.odb as the plain copy.
source $::env(ROA_ROOT)/flow/timing.tcl
read_kit_parasitics $::env(RESULTS_DIR)/6_0_try
report_clock_latency -clock core_clk -corner slow -digits 3
report_clock_latency -clock core_clk -corner fast -digits 3
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
remove_fillers
set_routing_layers -signal met1-met4 -clock met3-met4
set_route_capacity
source $::env(ROA_SRAM_CLOCK_LAYERS_TCL)
repair_clock_tree -max_skew $::env(TRY_SKEW) -rounds 4 -more_rounds -extract_args [list -ext_model_file $rules.max.calibre] \
  -route_args [list -verbose 1 -droute_end_iter 64]
filler_placement $::env(ECO_FILL_CELLS)
global_connect
read_kit_parasitics $::env(RESULTS_DIR)/6_0_try
report_clock_latency -clock core_clk -corner slow -digits 3
report_clock_latency -clock core_clk -corner fast -digits 3
report_slack_table $::env(REPORTS_DIR)/6_0_try_timing.rpt
write_db $::env(RESULTS_DIR)/6_1_try.odb
