# Scan capture mode

set core_period 40.000
set link_period 40.000
set reg_period 40.000

# Clocks
# The tester pulses one of the three clock pins in a capture cycle and holds the other two low, always at
# the same point of its 40 ns cycle. The crossings keep the bounds of roa_common.sdc, with no hold check,
# because the two ends of a crossing are never clocked in the same cycle.
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name link_clk -period $link_period [get_ports link_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 1.20 [get_clocks {core_clk link_clk reg_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk link_clk reg_clk}]

# Test mode bypasses the reset synchronizers to the reset pins and deselects the SRAMs, and scan enable
# low makes every scan flop take its functional input, with the clock gates on their own enables
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Shared settings
set constraints_dir [file dirname [info script]]
if {[info exists ::env(ROA_CONSTRAINTS)]} { set constraints_dir $::env(ROA_CONSTRAINTS) }
source [file join $constraints_dir roa_common.sdc]

# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

# Functional inputs
# The tester applies them after the last shift edge and holds them past the capture pulse. Each is
# timed against the clock of its own port registers, with 40% of the cycle outside as for the scan ports.
set outside [at_mean_arrival link_clk]
set_input_delay {*}$outside -max 16.0 [get_ports link_data]
set_input_delay {*}$outside -min 0.0 [get_ports link_data]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 16.0 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_axis_tready]
set outside [at_mean_arrival reg_clk]
set_input_delay {*}$outside -max 16.0 [get_ports {reg_req reg_we reg_addr reg_wdata}]
set_input_delay {*}$outside -min 0.0 [get_ports {reg_req reg_we reg_addr reg_wdata}]

# Functional outputs
# The tester strobes them at least 16 ns before the next edge, the first shift edge after a capture
set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -max 16.0 [get_ports {m_axis_tdata m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_output_delay {*}$outside -min 0.0 [get_ports {m_axis_tdata m_axis_tvalid m_axis_tlast m_axis_tuser}]
set outside [at_mean_arrival reg_clk]
set_output_delay {*}$outside -max 16.0 [get_ports {reg_rdata reg_ack}]
set_output_delay {*}$outside -min 0.0 [get_ports {reg_rdata reg_ack}]

# Resets
# Test mode connects each reset pin straight to the reset and set pins of its domain, and the core and
# link resets to both sides of the FIFOs as well. The tester changes a reset with the functional inputs,
# so each is timed like one against its own clock, and recovery and removal are checked at every
# register that it reaches, in the other domain too, since every clock pin pulses at the same point.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 16.0 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports core_rst_n]
set outside [at_mean_arrival link_clk]
set_input_delay {*}$outside -max 16.0 [get_ports link_rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports link_rst_n]
set outside [at_mean_arrival reg_clk]
set_input_delay {*}$outside -max 16.0 [get_ports reg_rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports reg_rst_n]

# Scan chains
# The last flop of each chain shows its captured bit on scan_out, which the tester reads before the first
# shift edge, and scan_in is set for that edge, so both keep their shift budgets on the chain's clock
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
