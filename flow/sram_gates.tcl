# SRAM port clock gates
#
# Each SRAM port has a clock gate of its own with the macro pin as its only load. Left to the placer, a gate
# sits among its enable logic, and the wire to the pin then loads the gate and slows the edge at the macro.
# Each gate is put at the nearest row point to its pin before the tree is built, and sized for the load that
# it then drives once the tree gives it a real input edge: the smallest drive whose edge at the pin meets
# the aim at the slow corner. The tree builder balances the tree to the macro pins behind the gates.

# Gate, macro and pin of each SRAM clock pin
proc find_sram_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin {clk0 clk1} {
      set net [[$inst findITerm $pin] getNet]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {__sdlclkp_\d+$} [[$driver getMaster] getName]]} {
        error "SRAM gates: [$inst getName]/$pin is not driven by a clock gate"
      }
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $inst
            && ![string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
          incr loads
        }
      }
      if {$loads} {
        error "SRAM gates: [$net getName] has $loads loads besides [$inst getName]/$pin and its diode"
      }
      lappend gates [list $driver $inst $pin]
    }
  }
  if {[llength $gates] != 16} {
    error "SRAM gates: found [llength $gates] port gates, where 16 are expected"
  }
  return $gates
}

# Put each gate at the nearest point of a row to its macro pin
proc place_sram_gates {rows} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  foreach entry [find_sram_gates] {
    lassign $entry gate macro pin
    set box [[$macro findITerm $pin] getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set cell [$gate getMaster]
    lassign [nearest_row_point $rows [expr {$px - [$cell getWidth] / 2}] [expr {$py - [$cell getHeight] / 2}] \
      [$cell getWidth] [$cell getHeight]] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    set distance [expr {(abs($x + [$cell getWidth] / 2 - $px) + abs($y + [$cell getHeight] / 2 - $py)) / double($units)}]
    puts "SRAM gates: [$gate getName] at [format {%.1f um} $distance] from [$macro getName]/$pin"
  }
}

# Give each gate the smallest drive that meets the edge aim at its pin
proc size_sram_gates {aim} {
  set sizes {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
  foreach entry [find_sram_gates] {
    lassign $entry gate macro pin
    set output [get_pins -of_objects [get_cells [$gate getName]] -filter "direction == output"]
    foreach size $sizes {
      $gate swapMaster [[ord::get_db] findMaster $size]
      estimate_parasitics -placement
      set slew [get_property $output slew_max]
      if {$slew <= $aim} {
        break
      }
    }
    if {$slew > $aim} {
      error "SRAM gates: [$gate getName] reaches [format %.3f $slew] ns at [$macro getName]/$pin with its largest drive"
    }
    puts "SRAM gates: [$gate getName] as $size, [format %.3f $slew] ns at $pin"
  }
}
