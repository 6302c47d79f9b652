# Scan shift mode

set core_period 40.000
set link_period 40.000
set reg_period 40.000

# Clocks
# The tester shifts every chain at 25 MHz, driving the three clock pins from one edge
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name link_clk -period $link_period [get_ports link_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 1.20 [get_clocks {core_clk link_clk reg_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk link_clk reg_clk}]

# Test mode bypasses the reset synchronizers to the reset pins and deselects the SRAMs, and scan enable
# turns every register into a shift stage with its clock gate open
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Shared settings
set constraints_dir [file dirname [info script]]
if {[info exists ::env(ROA_CONSTRAINTS)]} { set constraints_dir $::env(ROA_CONSTRAINTS) }
source [file join $constraints_dir roa_common.sdc]
source [file join $constraints_dir roa_ports.sdc]

# Functional ports
# The links, the AXI4-Stream master and the register port are idle while the chains shift, and their
# registers take scan data instead. Each is bound to one shift period with no hold check.
set functional_inputs [get_ports {link_data m_axis_tready reg_req reg_we reg_addr reg_wdata}]
set functional_outputs [get_ports {m_axis_tdata m_axis_tvalid m_axis_tlast m_axis_tuser reg_rdata reg_ack}]
set_max_delay 40.0 -ignore_clock_latency -from $functional_inputs
set_false_path -hold -from $functional_inputs
set_max_delay 40.0 -ignore_clock_latency -to $functional_outputs
set_false_path -hold -to $functional_outputs

# Scan chains
# Each chain stays within one clock domain, so its ports are timed against that clock, with 40% of the
# period each way as on the register port
foreach port [get_ports {scan_in scan_out}] {
    set outside [at_mean_arrival [roa_chain_clock $port]]
    if {[get_property $port direction] eq "input"} {
        set_input_delay {*}$outside -max 16.0 $port
        set_input_delay {*}$outside -min 0.0 $port
    } else {
        set_output_delay {*}$outside -max 16.0 $port
        set_output_delay {*}$outside -min 0.0 $port
    }
}
