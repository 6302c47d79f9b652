# Synthesis of roa

set out build/synth
set depth 16
set threads 8
set sdc constraints/roa_func.sdc
set includes {}
set files {}
for {set i 0} {$i < [llength $argv]} {incr i} {
    set word [lindex $argv $i]
    switch -- $word {
        -out { set out [lindex $argv [incr i]] }
        -depth { set depth [lindex $argv [incr i]] }
        -threads { set threads [lindex $argv [incr i]] }
        -sdc { set sdc [lindex $argv [incr i]] }
        -include { lappend includes [lindex $argv [incr i]] }
        -- { set files [lrange $argv [expr {$i + 1}] end]; break }
        default { error "synth.tcl: unknown word $word" }
    }
}
if {![llength $files]} { error "synth.tcl: no source files" }
file mkdir $out
set_thread_count $threads
puts "synth.tcl: DESKEW_DEPTH=$depth, [llength $files] files, $threads threads, into $out"

set pdk [expr {[info exists env(PDK_ROOT)] ? $env(PDK_ROOT) : "/opt/pdk"}]/sky130A/libs.ref
set platform [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/sky130hd

# Read the slow corner, the SRAM last; bar the probe and low-power-flow cells as the sky130hd flow does.
# The SRAM's 0.04 ns pin slew limit stays, since it leaves the netlist unchanged here.
read_liberty -dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*} \
    $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    $pdk/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# Read the technology, so that wires come from the layers and no wire-load model is taken
read_lef $platform/lef/sky130_fd_sc_hd.tlef $platform/lef/sky130_fd_sc_hd_merged.lef \
    $pdk/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# Read the design
set options [list -top roa -parameter DESKEW_DEPTH=$depth]
foreach dir $includes { lappend options -include $dir }
read_rtl {*}$options {*}$files

# Keep every register under its own name and polarity, so that sign-off pairs them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

# Tie each constant output with a cell of its own, which scan stitching later replaces
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO} -per_port

# Read the functional constraints
read_sdc -read_dir /opt/signoff $sdc

# Keep the instantiated clock gates, also those that are always enabled
set gates {}
foreach cell [get_cells *.u_cell] {
    if {[string match sky130_fd_sc_hd__sdlclkp_* [get_property $cell ref_name]]} { lappend gates $cell }
}
puts "synth.tcl: [llength $gates] clock gates"
set_dont_touch $gates

synthesize -stages $out/stages
report_results
report_results > $out/roa_results.rpt
report_cell_usage -flat > $out/roa_cells.rpt
report_estimate > $out/roa_estimate.rpt
write_register_record -flat $out/roa_registers.tsv
write_netlist -flat $out/roa.v

# Count cells and area
set total 0
set macros 0
set buffers 0
set ties 0
set area 0.0
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} { incr macros; continue }
    incr total
    set area [expr {$area + [get_property $cell area]}]
    if {[get_property $cell is_buffer]} { incr buffers }
    if {[get_property $cell ref_name] eq "sky130_fd_sc_hd__conb_1"} { incr ties }
}
set registers [expr {[llength [all_registers -cells]] - $macros}]
set counts [list deskew_depth $depth cells $total logic_cells [expr {$total - $buffers - $ties}] buffers $buffers \
    ties $ties registers $registers clock_gates [llength $gates] macros $macros cell_area_um2 [format %.1f $area]]
set report [open $out/roa_counts.rpt w]
foreach {name value} $counts {
    puts $report "$name $value"
    puts "synth.tcl: $name $value"
}
close $report
