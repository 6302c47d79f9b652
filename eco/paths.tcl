# Paths through change 1

# Read the changed layout as sign-off read it, with sign-off's parasitics of one corner
read_liberty $::env(PATHS_CELL_LIB)
read_liberty $::env(PATHS_SRAM_LIB)
read_db $::env(PATHS_ODB)
read_spef $::env(PATHS_SPEF)
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

# Report the worst path through each new net, and the worst of all
set nets [get_nets eco1_lock_lost_enable_*]
if {[llength $nets] == 0} {
  error "paths: the layout has no net of change 1"
}
set check $::env(PATHS_CHECK)
puts "paths: $check paths through [llength $nets] nets of change 1, corner $::env(PATHS_CORNER)"
report_checks -path_delay $check -through $nets -format full_clock_expanded -fields {slew cap input_pins} -digits 3
foreach net $nets {
  set path [find_timing_paths -path_delay $check -through $net]
  puts [format "paths: %-32s %s slack %.3f ns" [get_full_name $net] $check [get_property $path slack]]
}
