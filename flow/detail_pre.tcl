# Detailed route setup

# Add to these cells' obstructions the mcon that each draws inside an li1 pin shape whose LEF port leaves
# it out. A router via on that shape can land beside the hidden cut, and the two then merge into one mcon
# longer than the 0.17 um that rule ct.1 allows.
set db [ord::get_db]
set mcon [[$db getTech] findLayer mcon]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach {names cut} {
  {dfrbp_1 dfrbp_2 dfrtn_1 dfrtp_1 dfrtp_2 dfrtp_4} {3.805 0.765 3.975 0.935}
  {sdfrbp_1 sdfrbp_2 sdfrtn_1 sdfrtp_1 sdfrtp_2 sdfrtp_4} {6.505 0.765 6.675 0.935}
  {sdfsbp_1 sdfsbp_2 sdfstp_1 sdfstp_2 sdfstp_4} {6.64 1.445 6.81 1.615}
  {dlclkp_2} {5.21 1.105 5.38 1.275}
} {
  foreach name $names {
    set master [$db findMaster sky130_fd_sc_hd__$name]
    if {$master ne "NULL"} {
      odb::dbBox_create $master $mcon {*}[lmap value $cut {expr {round($value * $dbu)}}]
      puts "hidden cut: $name"
    }
  }
}
