# Parasitics of one corner

foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
read_def $::env(VIEWS_DEF)

# Set the cut resistances that sign-off uses, since the technology LEF leaves them out
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract with the kit's rules for the corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $::env(VIEWS_SPEF)
puts "parasitics: [file tail $::env(VIEWS_RULES)] into $::env(VIEWS_SPEF)"

# Write the netlist that the checks time, with the same names as the parasitics. Fill, tap and decap
# cells have no timing view and are left out, while antenna diodes stay for their pin load.
if {[info exists ::env(VIEWS_NETLIST)]} {
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {$signals == 0} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $::env(VIEWS_NETLIST)
  puts "parasitics: netlist into $::env(VIEWS_NETLIST)"
}
