# SRAM read capture flops
#
# The read data leaves each macro's dout1 pins half a cycle after its clock, and the macro drives at most
# 27.6 fF, so each capture flop must sit at its pin. Left to the placer, the flops of one bank spread along
# the read channel towards their bus logic, and repair put up to 11 buffers between a pin and its flop, and
# the timing-driven placer itself put an inverter pair on the pin's net. Each flop that dout1 drives alone is
# put at the nearest row point to its pin once the macros are placed, and held there through global
# placement, so that the bus logic is placed around it.

proc place_capture_flops {rows} {
  set placed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![string match {dout1\[*\]} $pin]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "capture flops: [$inst getName]/$pin is not connected"
      }
      set loads {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $inst} {
          lappend loads [$load getInst]
        }
      }
      if {[llength $loads] != 1 || ![regexp {__(s|e|se)?df} [[[lindex $loads 0] getMaster] getName]]} {
        error "capture flops: [$inst getName]/$pin drives [llength $loads] cells, not one flop"
      }
      set flop [lindex $loads 0]
      set box [$iterm getBBox]
      set px [expr {([$box xMin] + [$box xMax]) / 2}]
      set py [expr {([$box yMin] + [$box yMax]) / 2}]
      set cell [$flop getMaster]
      lassign [nearest_row_point $rows [expr {$px - [$cell getWidth] / 2}] [expr {$py - [$cell getHeight] / 2}] \
        [$cell getWidth] [$cell getHeight]] x y orient
      $flop setOrient $orient
      $flop setLocation $x $y
      $flop setPlacementStatus FIRM
      incr placed
    }
  }
  if {$placed != 256} {
    error "capture flops: found $placed flops on dout1 pins, where 8 banks of 32 are expected"
  }
  puts "capture flops: $placed held at their dout1 pins"
  return $placed
}
