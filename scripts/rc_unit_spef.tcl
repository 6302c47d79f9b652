# Global-route estimates with one layer at unit value

foreach name {RC_LAYOUT RC_SRAM_LIB RC_UNIT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "rc_unit_spef: $name is not set"
  }
}
if {![file exists $::env(RC_LAYOUT)]} {
  error "rc_unit_spef: $::env(RC_LAYOUT) does not exist"
}
file mkdir $::env(RC_UNIT_DIR)

# Read the layout, which must hold its global routes
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(RC_SRAM_LIB)
read_db $::env(RC_LAYOUT)

# Give one layer 1 ohm and 1 fF per um, or one cut 1 ohm, and all others nothing. The estimate of each net
# is linear in these values, so each file holds the length or the cut count that the estimate sees.
set layers {li1 met1 met2 met3 met4 met5}
set cuts {mcon via via2 via3 via4}
foreach unit [concat [lrange $layers 1 4] $cuts] {
  foreach layer $layers {
    set value [expr {$layer eq $unit ? 1e-3 : 0}]
    set_layer_rc -layer $layer -resistance $value -capacitance $value
  }
  foreach cut $cuts {
    set_layer_rc -via $cut -resistance [expr {$cut eq $unit ? 1e-3 : 0}]
  }
  estimate_parasitics -global_routing -spef_file $::env(RC_UNIT_DIR)/$unit.spef
  puts "rc_unit_spef: wrote $::env(RC_UNIT_DIR)/$unit.spef"
}
