# Read the block abstract as a chip would

read_lef $::env(VIEWS_TECH_LEF)
read_lef $::env(VIEWS_LEF)

# Report the macro as read
set master [[ord::get_db] findMaster $::env(VIEWS_MACRO)]
if {$master == "NULL"} {
  error "no macro $::env(VIEWS_MACRO) in $::env(VIEWS_LEF)"
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set shapes 0
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    incr shapes [llength [$mpin getGeometry]]
  }
}
puts [format "read_lef: %s class %s size %d %d units %d pins %d pin shapes %d obstructions %d" \
  [$master getName] [$master getType] [$master getWidth] [$master getHeight] $units \
  [llength [$master getMTerms]] $shapes [llength [$master getObstructions]]]
