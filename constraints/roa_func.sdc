# Functional mode

set core_period 10.000
set link_period 25.000
set reg_period 30.000

# Clocks
# The three clocks are mutually asynchronous. No clock groups are declared, because every path between
# them must keep the bound that the crossing exceptions in roa_common.sdc give it.
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
create_clock -name link_clk -period $link_period [get_ports link_clk]
set_clock_uncertainty -setup 0.75 [get_clocks link_clk]
set_clock_uncertainty -hold 0.05 [get_clocks link_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 0.90 [get_clocks reg_clk]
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
# The chains only shift in the shift mode, but a chain's last flop still drives its scan output here, so
# each scan port is timed against the clock of its own chain, with 40% of that clock's period outside.
foreach port [get_ports {scan_in scan_out}] {
    set clock [roa_chain_clock $port]
    set outside [at_mean_arrival $clock]
    set budget [expr {0.4 * [get_property [get_clocks $clock] period]}]
    if {[get_property $port direction] eq "input"} {
        set_input_delay {*}$outside -max $budget $port
        set_input_delay {*}$outside -min 0.0 $port
    } else {
        set_output_delay {*}$outside -max $budget $port
        set_output_delay {*}$outside -min 0.0 $port
    }
}
