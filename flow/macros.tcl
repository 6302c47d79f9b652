# SRAM array placement

set block [ord::get_db_block]

# Find the bank SRAMs and sort them by bank index
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} {
    continue
  }
  if {![regexp {g_bank\W*(\d+)} [$inst getName] -> bank]} {
    error "SRAM [$inst getName] has no bank index in its name"
  }
  lappend banks [list $bank $inst]
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 8 || [lindex $banks 0 0] != 0 || [lindex $banks end 0] != 7} {
  error "expected banks 0 to 7, found [llength $banks] SRAMs"
}

# Place bank k in row k/2 and column k%2, rows alternating R0 and MX
set columns $::env(ROA_MACRO_X)
set rows $::env(ROA_MACRO_Y)
foreach entry $banks {
  lassign $entry bank inst
  set row [expr {$bank / 2}]
  set orientation [expr {$row % 2 ? "MX" : "R0"}]
  set x [lindex $columns [expr {$bank % 2}]]
  set y [lindex $rows $row]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts "bank $bank: [$inst getName] at ($x, $y) $orientation"
}
