# Constraints shared by every mode

# Registers by name, on one clock if given; an empty match stops the read, so a renamed register cannot drop a bound
proc roa_registers {pattern {clock ""}} {
    set registers [expr {$clock eq "" ? [all_registers -cells] : [all_registers -clock $clock -cells]}]
    set found {}
    foreach cell $registers {
        if {[string match $pattern [get_full_name $cell]]} { lappend found $cell }
    }
    if {![llength $found]} { error "roa constraints: no register matches $pattern[expr {$clock eq {} ? {} : " on $clock"}]" }
    return $found
}

# First stages of the synchronizers on one clock, other than the pointer, stopping flag and reset synchronizers
proc roa_first_stages {clock} {
    set found {}
    foreach cell [roa_registers *meta_q* $clock] {
        set name [get_full_name $cell]
        if {![string match *_gray_sync.* $name] && ![string match *u_stopping_sync.* $name]
            && ![string match *_reset_sync.* $name]} { lappend found $cell }
    }
    if {![llength $found]} { error "roa constraints: no synchronizer on $clock" }
    return $found
}

# D pins of registers, so that a bound on a synchronizer leaves its reset pin to the recovery check
proc roa_data_pins {cells} {
    return [get_pins -of_objects $cells -filter "name == D"]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays get twice the derate of the standard cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.025 [all_outputs]

# Slew limit for the whole design; the SRAM address and mask pins are held to it in place of their own 0.04 ns
set_max_transition 0.75 [current_design]

# Deskew FIFO pointers
set wr_gray [roa_registers *u_fifo.wr_gray_q*]
set wr_gray_meta [roa_registers *u_wr_gray_sync.meta_q*]
set rd_gray [roa_registers *u_fifo.rd_gray_q*]
set rd_gray_meta [roa_registers *u_rd_gray_sync.meta_q*]

# The Gray pointers cross into the other domain through two-flop synchronizers. The round trip sets the
# tolerated link skew, so each pointer must reach its first stage within 3.75 ns whatever the clock phase.
set_max_delay 3.75 -ignore_clock_latency -from $wr_gray -to [roa_data_pins $wr_gray_meta]
set_false_path -hold -from $wr_gray -to [roa_data_pins $wr_gray_meta]
set_max_delay 3.75 -ignore_clock_latency -from $rd_gray -to [roa_data_pins $rd_gray_meta]
set_false_path -hold -from $rd_gray -to [roa_data_pins $rd_gray_meta]

# Stopping flags
# A write side that loses lock within a line sets its stopping flag on the edge of its last write, and the
# sequencer abandons the line on it before the leading links fill. Bound the flag as the write pointer is,
# so that it reaches the core domain with that last write.
set stopping [roa_registers *u_fifo.stopping_q*]
set stopping_meta [roa_registers *u_stopping_sync.meta_q*]
set_max_delay 3.75 -ignore_clock_latency -from $stopping -to [roa_data_pins $stopping_meta]
set_false_path -hold -from $stopping -to [roa_data_pins $stopping_meta]

# Deskew FIFO storage
# Entries are written in the link domain and read in the core domain only after the synchronized write
# pointer shows them, so they are stable when read. Bound them to one core period.
set entries [roa_registers *u_fifo.entry_q* link_clk]
set_max_delay $core_period -ignore_clock_latency -from $entries -to [get_clocks core_clk]
set_false_path -hold -from $entries -to [get_clocks core_clk]

# Synchronizers
# Lock and status bits, link enables, the link reset flag and the register handshake enter each domain
# through a two-flop synchronizer. Each first stage is bound to one period of its own clock from the other
# clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks {link_clk reg_clk}] -to [roa_data_pins [roa_first_stages core_clk]]
set_false_path -hold -from [get_clocks {link_clk reg_clk}] -to [roa_data_pins [roa_first_stages core_clk]]
set_max_delay $link_period -ignore_clock_latency -from [get_clocks {core_clk reg_clk}] -to [roa_data_pins [roa_first_stages link_clk]]
set_false_path -hold -from [get_clocks {core_clk reg_clk}] -to [roa_data_pins [roa_first_stages link_clk]]
set_max_delay $reg_period -ignore_clock_latency -from [get_clocks {core_clk link_clk}] -to [roa_data_pins [roa_first_stages reg_clk]]
set_false_path -hold -from [get_clocks {core_clk link_clk}] -to [roa_data_pins [roa_first_stages reg_clk]]

# Reset of the FIFO write sides
# The reset of the FIFO read sides, from their region flop and the link reset hold, also clears the write
# sides and their reset synchronizer at once, and the link domain releases them in its own clock. Bound
# those paths to one link period.
set read_resets [concat [roa_registers u_fifo_read_reset.* core_clk] [roa_registers link_hold_q* core_clk]]
set_max_delay $link_period -ignore_clock_latency -from $read_resets -to [get_clocks link_clk]
set_false_path -hold -from $read_resets -to [get_clocks link_clk]

# Register port fields
# Address, write data and write enable are held in the register domain while the request is up, and read
# data is held in the core domain while the acknowledge is up. Each is read across only after the
# handshake has been synchronized, so it is bound to one period of the reading clock.
set_max_delay $core_period -ignore_clock_latency -from [roa_registers u_reg_port.* reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [roa_registers u_reg_port.* reg_clk] -to [get_clocks core_clk]
set_max_delay $reg_period -ignore_clock_latency -from [roa_registers u_reg_port.* core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [roa_registers u_reg_port.* core_clk] -to [get_clocks reg_clk]

# Clock of the chain that a scan port serves, or core_clk while the chains are unstitched
proc roa_chain_clock {port} {
    set clock_pins {}
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
        lappend clock_pins {*}[get_pins -of_objects [get_cells -of_objects $pin] -filter is_register_clock]
    }
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
        if {[get_property $pin is_register_clock]} { lappend clock_pins $pin }
    }
    set clocks {}
    foreach pin $clock_pins {
        foreach clock [get_property $pin clocks] { dict set clocks [get_name $clock] 1 }
    }
    if {[dict size $clocks] > 1} { error "roa constraints: [get_full_name $port] serves a chain on [dict keys $clocks]" }
    return [expr {[dict size $clocks] ? [dict keys $clocks] : "core_clk"}]
}
