# Port budgets

# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

# Links
set outside [at_mean_arrival link_clk]
set_input_delay {*}$outside -max 12.0 [get_ports link_data]
set_input_delay {*}$outside -min 0.0 [get_ports link_data]

# AXI4-Stream master
set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -max 6.7 [get_ports {m_axis_tdata m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_output_delay {*}$outside -min 0.0 [get_ports {m_axis_tdata m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_input_delay {*}$outside -max 6.0 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_axis_tready]

# Register port
set outside [at_mean_arrival reg_clk]
set_input_delay {*}$outside -max 16.0 [get_ports {reg_req reg_we reg_addr reg_wdata}]
set_input_delay {*}$outside -min 0.0 [get_ports {reg_req reg_we reg_addr reg_wdata}]
set_output_delay {*}$outside -max 16.0 [get_ports {reg_rdata reg_ack}]
set_output_delay {*}$outside -min 0.0 [get_ports {reg_rdata reg_ack}]

# Resets
# Each reset is asserted asynchronously and released through a synchronizer in its own domain, so its
# real bound is one period of that domain from the pin, with no hold check. The core and link resets get
# no outside delay, which would only shorten that bound; the input delay just gives the pin a clock. The
# register reset is held to the register port's 16 ns like the port's other inputs.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 0.0 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports core_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set outside [at_mean_arrival link_clk]
set_input_delay {*}$outside -max 0.0 [get_ports link_rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports link_rst_n]
set_max_delay $link_period -ignore_clock_latency -from [get_ports link_rst_n]
set_false_path -hold -from [get_ports link_rst_n]
set outside [at_mean_arrival reg_clk]
set_input_delay {*}$outside -max 16.0 [get_ports reg_rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports reg_rst_n]
set_max_delay $reg_period -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]
