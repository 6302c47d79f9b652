# Extraction of a routed layout with given rules

foreach name {RC_LAYOUT RC_RULES RC_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "rc_extract: $name is not set"
  }
}
set layout $::env(RC_LAYOUT)
if {![file exists $layout] || ![file exists $::env(RC_RULES)]} {
  error "rc_extract: $layout or $::env(RC_RULES) does not exist"
}

# Read the routed layout
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  set platform $::env(FLOW_HOME)/platforms/sky130hd
  read_lef $platform/lef/sky130_fd_sc_hd.tlef
  read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
  read_lef $::env(RC_SRAM_LEF)
  read_def $layout
}

# Set the cut resistances in ohms, where given as pairs of layer and value
if {[info exists ::env(RC_CUTS)]} {
  foreach {layer ohms} $::env(RC_CUTS) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    puts "rc_extract: $layer at $ohms ohm"
  }
}

# Extract and write the parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(RC_SPEF)
puts "rc_extract: wrote $::env(RC_SPEF)"
