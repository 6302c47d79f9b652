# Functional mode

set core_period 13.333
set link_period 33.333
set reg_period 40.000

# Clocks
# The three clocks are mutually asynchronous. No clock groups are declared, because every path between
# them must keep the bound that the crossing exceptions in roa_common.sdc give it.
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.40 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
create_clock -name link_clk -period $link_period [get_ports link_clk]
set_clock_uncertainty -setup 1.00 [get_clocks link_clk]
set_clock_uncertainty -hold 0.05 [get_clocks link_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 1.20 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

# Test mode and scan enable are held off in functional operation. This removes the reset bypass, the
# SRAM deselect and the open clock gates, while the scan data pins keep their setup and hold checks.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Shared settings
set constraints_dir [file dirname [info script]]
if {[info exists ::env(ROA_CONSTRAINTS)]} { set constraints_dir $::env(ROA_CONSTRAINTS) }
source [file join $constraints_dir roa_common.sdc]
source [file join $constraints_dir roa_ports.sdc]

# Scan chains
# The chains only shift in the shift mode, so here their ports are quasi-static. Each gets a delay on
# core_clk, so that it has a clock whatever chain it serves, and a bound of one shift period (40 ns) in
# place of that clock's check, without a hold check.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max [expr {0.4 * $core_period}] [get_ports scan_in]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in]
set_output_delay {*}$outside -max [expr {0.4 * $core_period}] [get_ports scan_out]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports scan_in]
set_false_path -hold -from [get_ports scan_in]
set_max_delay 40.0 -ignore_clock_latency -to [get_ports scan_out]
set_false_path -hold -to [get_ports scan_out]
