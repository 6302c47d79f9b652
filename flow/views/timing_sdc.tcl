# Standalone constraints of one mode and corner

read_liberty $::env(VIEWS_CELL_LIB)
read_liberty $::env(VIEWS_SRAM_LIB)
read_verilog $::env(VIEWS_NETLIST)
link_design roa
read_spef $::env(VIEWS_SPEF)

# Read the committed constraints behind the built tree, so that each port budget names the register
# nearest the mean clock arrival. That register differs from corner to corner, which is why each corner
# has a file of its own, and it is chosen in the timer that sign-off runs, so that the choice is the same.
set ::clock_tree_built 1
source $::env(VIEWS_MODE_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

# Write them out as the timer holds them, with the helpers' results as plain values
set written $::env(VIEWS_SDC).written
write_sdc -digits 6 $written
set stream [open $written]
set body [read $stream]
close $stream
file delete $written

# Head the file with what it is, and refuse one that still calls for a helper
if {[regexp -line {^\s*source\s|/opt/signoff|at_mean_arrival|mean_clock_arrival} $body found]} {
  error "standalone constraints still call for a helper: $found"
}
set stream [open $::env(VIEWS_SDC) w]
puts $stream "# Constraints of roa in mode $::env(VIEWS_MODE) at corner $::env(VIEWS_CORNER), routed revision\
  $::env(VIEWS_REVISION)"
puts $stream "# Written by the timer from [file tail $::env(VIEWS_MODE_SDC)]. Every port budget counts from the clock pin"
puts $stream "# of the register nearest the mean clock arrival at this corner. Times are in ns and capacitances in pF."
puts -nonewline $stream $body
close $stream
puts "constraints: mode $::env(VIEWS_MODE) written to $::env(VIEWS_SDC)"
