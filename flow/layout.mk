# Settings of the stages after placement

# Clock tree
# The skew bound keeps the tree builder from spending skew on timing, which would move the port
# registers away from the mean arrival that the port budgets count from. At 0.25 ns revision B's routed
# core_clk tree came out with 0.485 ns between its earliest SRAM clock pin and its latest register at the
# slow corner, over the 3% of the period that the clock check allows; 0.15 ns leaves room for routing.
# The slew aim at the slow corner keeps the clock pins under 150 ps at the typical one.
# The tree is built from strong clock cells only. Routed clock wires read up to 1.6 times the load that the
# builder estimates, and where it had balanced a branch with clkbuf_2 and clkbuf_4 delay cells, those slowed
# by 0.33 ns after routing: revision A's core_clk tree then read 0.463 ns of skew and 4.02 ns of insertion
# at the slow corner, against 0.372 and 3.17 ns with this list.
export PRE_CTS_TCL = $(ROA_ROOT)/flow/cts_pre.tcl
CTS_CELLS = sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16
# No non-default rule on the trunks: the router's extraction reads their wide spacing at 0.76 to 0.86 of
# sign-off's capacitance, so the flow sized and repaired a tree that sign-off then read slower, while at the
# default spacing the two agree within 2% and sign-off reads the same capacitance per micron either way.
# Leaves of up to 32 sinks within 120 um take one level out of the core tree, which has to reach the far
# corner of the die within 3.0 ns at the slow corner.
export CTS_ARGS = -max_skew 0.15 -max_slew 0.2 -buf_list {$(CTS_CELLS)} -apply_ndr none -sink_clustering_size 32 \
  -sink_clustering_max_diameter 120
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ROA_ROOT)/flow/cts_post.tcl

# Timing repair
# The estimate before routing reads hold up to 0.1 ns optimistic against sign-off; the repair after routing
# takes up the rest, so a larger margin here only adds buffers.
export SETUP_SLACK_MARGIN = 0.1
export HOLD_SLACK_MARGIN = 0.1

# Global route
# The reserved capacity leaves the global route with overflow in the middle write channel, which detailed
# routing closes without a violation; where the router also finds a channel edge short of tracks it stops
# unless congestion is allowed, as on B's placement of commit b117b08 (739 nets against 621 tracks).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export PRE_GLOBAL_ROUTE_TCL = $(ROA_ROOT)/flow/route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(ROA_ROOT)/flow/route_post.tcl
export SKIP_ANTENNA_REPAIR = 1

# Detailed route and the repair on the kit's extraction after it. That extraction reads slews at 0.8 of
# sign-off's or more, hold up to 0.036 ns and setup up to 0.245 ns optimistic (doc/constraints.rst).
export PRE_DETAIL_ROUTE_TCL = $(ROA_ROOT)/flow/detail_pre.tcl
export POST_DETAIL_ROUTE_TCL = $(ROA_ROOT)/flow/detail_post.tcl
export ROUTED_SETUP_MARGIN = 0.25
export ROUTED_HOLD_MARGIN = 0.05
export ROUTED_SLEW_MARGIN = 20
export POST_FILLCELL_TCL = $(ROA_ROOT)/flow/fill_post.tcl

# ECO on the routed layout, ahead of the final report, in the hook after the step that would fill it
# (flow/eco.tcl). The step clears the flow's variables of other steps, so the ECO gets its own. Its slew aim
# keeps 15% of the limit in hand: after the repair on the kit's extraction, sign-off read one net of
# revision B at 0.843 ns where that extraction read 0.80, 1.05 times as much.
export POST_DENSITY_FILL_TCL = $(ROA_ROOT)/flow/eco.tcl
export ECO_SLEW_MARGIN = 15
export ECO_ROUTING_LAYERS = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export ECO_CLOCK_ROUTING_LAYERS = $(MIN_CLK_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export ECO_ROUTE_END_ITERATION = 64
export ECO_FILL_CELLS = $(FILL_CELLS)

# Final report
export POST_FINAL_REPORT_TCL = $(ROA_ROOT)/flow/final_post.tcl
