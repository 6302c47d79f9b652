# SRAM clock nets below met4

# Keep the nets into the SRAM clock pins on met1 to met3, so that each reaches its met4 pin by a via3 on the
# pin. Sign-off's antenna check charges a pin reached that way with all the met4 of its net and gives it no
# diode credit (tests/cases/antenna).
set sram_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {clk0 clk1} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && [$net getName] ni $sram_clock_nets} {
      lappend sram_clock_nets [$net getName]
    }
  }
}
set_net_routing -layers met1-met3 [get_nets $sram_clock_nets]
puts "SRAM clock nets on met1 to met3: [llength $sram_clock_nets]"
