# Worst pop and head-status paths of a placed layout

foreach name {POP_DB POP_SDC POP_SRAM_LIB POP_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "pop paths: $name is not set" }
}
read_db $::env(POP_DB)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(POP_SRAM_LIB)
read_sdc $::env(POP_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

# Head status from the FIFOs' core sides into the sequencer, and the pop from the sequencer into the FIFOs, in core_clk
set fifos {}
set sequencer {}
foreach cell [all_registers -clock core_clk -cells] {
    set name [get_full_name $cell]
    if {[string match {g_link\[*\].u_fifo.*} $name]} { lappend fifos $cell }
    if {[string match u_line_seq.* $name]} { lappend sequencer $cell }
}
if {![llength $fifos] || ![llength $sequencer]} { error "pop paths: no FIFO or sequencer register found" }
set out [open $::env(POP_OUT) w]
foreach {label from to} [list "FIFO core side to sequencer" $fifos $sequencer "sequencer to FIFO core side" $sequencer $fifos] {
    set path [lindex [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1] 0]
    if {$path eq ""} { error "pop paths: no path for $label" }
    set line [format "%s: slack %.3f ns, from %s to %s" $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $line
    puts $out $line
}
close $out
