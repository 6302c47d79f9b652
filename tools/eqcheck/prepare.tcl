# Equivalence job setup

set dir ""
set netlist ""
set stages ""
set libs {}
set removed {}
set constants {}
set threads 8
set budget 1800
set layout 0
for {set i 0} {$i < [llength $argv]} {incr i} {
    set option [lindex $argv $i]
    if {$option eq "-layout"} { set layout 1; continue }
    set value [lindex $argv [incr i]]
    switch -- $option {
        -dir { set dir $value }
        -netlist { set netlist $value }
        -stages { set stages $value }
        -lib { lappend libs [file normalize $value] }
        -remove { lappend removed $value }
        -constant { lappend constants $value }
        -threads { set threads $value }
        -budget { set budget $value }
        default { error "prepare.tcl: unknown option $option" }
    }
}
foreach name {dir netlist stages} {
    if {[set $name] eq ""} { error "prepare.tcl: -$name is required" }
}
foreach file [list $netlist $stages $dir/in/ref.v $dir/in/ref.findings {*}$libs] {
    if {![file exists $file]} { error "prepare.tcl: $file is missing" }
}

proc read_file {name} {
    set channel [open $name]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {name text} {
    set channel [open $name w]
    puts -nonewline $channel $text
    close $channel
}

# Copy the netlist, turning each removed output into an inner wire
set text [read_file $netlist]
foreach port $removed {
    set header_end [string first ");" $text]
    set header [string range $text 0 $header_end]
    set trimmed [regsub "\[ \t\n\]*,\[ \t\n\]*$port\\M" $header ""]
    if {$trimmed eq $header} { set trimmed [regsub "\\m$port\[ \t\n\]*,\[ \t\n\]*" $header ""] }
    if {$trimmed eq $header} { error "prepare.tcl: $port is not in the port list of $netlist" }
    set text [string replace $text 0 $header_end $trimmed]
    if {![regsub -line "^(\[ \t\]*)output(\[ \t\]+\\\[\[^\]\]*\\\])?(\[ \t\]+)$port\[ \t\]*;" $text "\\1wire\\2\\3$port;" text]} {
        error "prepare.tcl: no output declaration of $port in $netlist"
    }
    puts "prepare.tcl: $port taken off the netlist copy"
}
write_file $dir/in/net.v $text

# Copy the synthesis stages, which guide the search
file delete -force $dir/in/stages
file copy $stages $dir/in/stages

# Let an x of the reference take any value where the findings show one
set golden_x free
foreach line [split [read_file $dir/in/ref.findings] \n] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} { set golden_x dont_care }
}
puts "prepare.tcl: golden_x $golden_x"

# Write the job
set constant_line ""
if {[llength $constants]} {
    set pairs [lmap constant $constants { string map {= ": "} $constant }]
    set constant_line "constants: {[join $pairs {, }]}"
}

# Drop the cells without logic that layout adds
set ignored_line ""
set ignored {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4
    sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__diode_2}
if {$layout} { set ignored_line "ignored_cells: \[[join [lmap cell $ignored { format '%s' $cell }] {, }]\]" }

set job [string map [list \
    @LIBERTY@ [join [lmap lib $libs { format '%s' $lib }] {, }] \
    @GOLDEN_X@ $golden_x \
    @CONSTANTS@ $constant_line \
    @IGNORED@ $ignored_line \
    @THREADS@ $threads \
    @BUDGET@ $budget] [read_file [file join [file dirname [info script]] job.yaml.in]]]
write_file $dir/job.yaml $job
puts "prepare.tcl: wrote $dir/job.yaml"
