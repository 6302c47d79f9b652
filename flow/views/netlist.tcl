# Netlists of the routed layout

read_db $::env(VIEWS_ODB)

# Find the fill and tap masters, which have supply pins alone
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      continue
    }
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

# Count what the signal netlist leaves out
set left_out {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $physical_only} {
    dict incr left_out $name
  }
}
dict for {name count} $left_out {
  puts "netlist views: $count instances of $name left out of the netlist without supplies"
}

# Write the netlist without and with supply pins
write_verilog -remove_cells $physical_only $::env(VIEWS_NETLIST)
write_verilog -include_pwr_gnd $::env(VIEWS_PG_NETLIST)
puts "netlist views: wrote $::env(VIEWS_NETLIST) and $::env(VIEWS_PG_NETLIST)"
