# Timing of one speed point

# Check the inputs
foreach name {SPEED_LEFS SPEED_DEF SPEED_LIBS SPEED_SPEF SPEED_SDC SPEED_SIDE SPEED_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "speed study: $name is not set" }
}
foreach file [concat $::env(SPEED_LEFS) $::env(SPEED_DEF) $::env(SPEED_LIBS) $::env(SPEED_SPEF) $::env(SPEED_SDC)] {
    if {![file isfile $file]} { error "speed study: missing input $file" }
}
set side $::env(SPEED_SIDE)
if {$side ni {max min}} { error "speed study: SPEED_SIDE is $side, not max or min" }
set out $::env(SPEED_OUT)
file mkdir $out
foreach report {annotation.rpt summary.rpt paths.rpt sram.rpt} { file delete -force [file join $out $report] }

# Read the layout
puts "speed study: reading $::env(SPEED_DEF)"
foreach lef $::env(SPEED_LEFS) { read_lef $lef }
foreach lib $::env(SPEED_LIBS) { read_liberty $lib }
read_def $::env(SPEED_DEF)

# Read the parasitics
proc read_parasitics {spef} {
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
}
puts "speed study: reading $::env(SPEED_SPEF)"
read_parasitics $::env(SPEED_SPEF)

# Check the annotation
# Only a driver without loads may lack parasitics: unused inputs, spare cells and tie outputs.
set annotation [file join $out annotation.rpt]
report_parasitic_annotation -report_unannotated > $annotation
set handle [open $annotation]
set lines [split [string trim [read $handle]] \n]
close $handle
if {![regexp {^Found (\d+) unannotated drivers\.$} [lindex $lines 0] -> unannotated]} {
    error "speed study: $annotation: cannot read its first line"
}
set loaded 0
foreach line [lrange $lines 1 end] {
    set name [string trim $line]
    if {[regexp {^Found (\d+) partially unannotated drivers\.$} $name -> partial]} {
        if {$partial} { error "speed study: $partial drivers are partly annotated" }
        continue
    }
    if {[set pin [get_pins -quiet $name]] ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        error "speed study: $annotation: cannot find $name"
    }
    if {$net in {"" NULL}} continue
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$loads} { incr loaded; puts "speed study: $name drives $loads loads without parasitics" }
}
if {$loaded} { error "speed study: $loaded loaded drivers lack parasitics" }
puts "speed study: $unannotated drivers without parasitics, none of them loaded"

# Constrain
set ::clock_tree_built 1
set ::env(ROA_CONSTRAINTS) [file dirname [file normalize $::env(SPEED_SDC)]]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
source $::env(SPEED_SDC)
foreach clock [all_clocks] { set_propagated_clock $clock }
set_operating_conditions -analysis_type on_chip_variation

# Read the parasitics again
# The port budgets timed the design while the constraints were read, and the timer keeps the reduced nets
# that it built then, so the port loads set afterwards reach them only through a new read.
read_parasitics $::env(SPEED_SPEF)

# Write the summary
puts "speed study: timing $side"
set summary [file join $out summary.rpt]
report_worst_slack -$side -digits 4 > $summary
report_tns -$side -digits 4 >> $summary
foreach clock {core_clk link_clk reg_clk} {
    puts "speed study: $clock period [get_property [get_clocks $clock] period]"
}

# Write every failing endpoint
set paths [file join $out paths.rpt]
# SPEED_SLACK_MAX also writes the endpoints that pass by less, for the classes of a layout that meets timing
set slack_max [expr {[info exists ::env(SPEED_SLACK_MAX)] ? $::env(SPEED_SLACK_MAX) : 0}]
report_checks -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -slack_max $slack_max \
    -format full -fields {input_pin fanout cap} -digits 4 > $paths

# Write the SRAM paths
set srams [get_cells -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8" *]
if {[llength $srams] != 8} { error "speed study: found [llength $srams] SRAM macros, not 8" }
set sram [file join $out sram.rpt]
set handle [open $sram w]
close $handle
set sections {
    read_data {-through dout1}
    write_address {-to addr0} write_data {-to din0} write_mask {-to wmask0} write_select {-to csb0}
    write_enable {-to web0} read_address {-to addr1} read_select {-to csb1}
}
foreach {section pins} $sections {
    lassign $pins option pattern
    set found [get_pins -of_objects $srams -filter "name =~ $pattern*"]
    if {![llength $found]} { error "speed study: no SRAM pin matches $pattern" }
    set handle [open $sram a]
    puts $handle "== section $section"
    close $handle
    report_checks -path_delay $side $option $found -group_path_count 1 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {input_pin fanout cap} -digits 4 >> $sram
}
set handle [open $sram a]
puts $handle "== section pulse_width"
close $handle
report_check_types -min_pulse_width -min_period -digits 4 >> $sram

puts "speed study: reports in $out"
