# Timing model of one corner

read_liberty $::env(VIEWS_CELL_LIB)
read_liberty $::env(VIEWS_SRAM_LIB)
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# The constraints have no driving cell, because the model would count it into every arc, and the top
# drives the pins with its own cells
read_sdc $::env(VIEWS_MODEL_SDC)

# Take the router's timer settings that keep its delays equal to those of the open timer
if {[info exists ::env(VIEWS_TIMER_SETTINGS)]} {
  eval $::env(VIEWS_TIMER_SETTINGS)
  puts "timer settings: $::env(VIEWS_TIMER_SETTINGS)"
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name roa $::env(VIEWS_MODEL)

# Say in the model that the SRAM's figures come from its typical view
set stream [open $::env(VIEWS_MODEL)]
set text [read $stream]
close $stream
set note "Block roa at corner $::env(VIEWS_CORNER). The SRAM has a typical view only, which is used at every\
  corner, so arcs through it are estimates."
if {![regsub {\n  comment : "[^"]*";} $text "\n  comment : \"$note\";" text]} {
  error "no comment attribute in $::env(VIEWS_MODEL)"
}
set stream [open $::env(VIEWS_MODEL) w]
puts -nonewline $stream $text
close $stream
puts "timing model: corner $::env(VIEWS_CORNER) written to $::env(VIEWS_MODEL)"
