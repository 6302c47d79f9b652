# Port cells beside their pins
#
# The placer pulls each port's buffer towards the logic, which left up to 990 um of wire between a pin and
# its buffer. A timing model cannot carry such a wire at an input: its pin is one capacitance, so the
# driving cell outside sees the whole wire as a lumped load where the flat block sees its resistance shield
# it, and the model read hold 24 ps better than flat timing at the slow corner on those ports. Each port's
# own cell, the buffer or inverter that alone loads an input or drives an output, is put at the nearest
# row point to its pin before repair, which then drives the long wire from there. The port nets are kept
# from later repair, so that no hold delay or removed buffer moves the cell away from the pin again.

set block [ord::get_db_block]

# Release the reader's region once the global placer has put the reader beside its pins. The region only
# steers that placer; left in, every legalization moved each cell outside its group out of the region,
# so the reader's repair and clock buffers and its port cells ended up to 980 um west of it, and the
# region held nothing but the reader's 580 own cells, taps and fill.
foreach region [$block getRegions] {
  set released 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
      incr released
    }
    odb::dbGroup_destroy $group
  }
  puts "regions: [$region getName] released, $released cells keep their places"
  odb::dbRegion_destroy $region
}

# Clock ports stay with the tree builder
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Rows, for the nearest legal area to a pin
source $::env(ROA_ROOT)/flow/rows.tcl
set rows [core_rows]

set moved 0
set kept_nets {}
set longest 0.0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  set direction [$bterm getIoType]
  if {$net eq "NULL" || $name in $clock_ports || $direction ni {INPUT OUTPUT}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }

  # Give an input one port buffer again where the timing-driven placer split it or took it out
  # Once the scan enable also fed the SRAM port gates, the placer split its port buffer in two, and took the
  # port buffer of one scan input out. One buffer at the pin then drives what they drove.
  if {$direction eq "INPUT" && ([llength $iterms] > 1
      || ![regexp {__(buf|bufbuf|clkbuf|inv|clkinv|bufinv)_\d+$} [[[[lindex $iterms 0] getInst] getMaster] getName]])} {
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets [$net getName]] \
      -buffer_name port_buffer -net_name port_net
    puts "port cells: $name met [llength $iterms] cell pins, now one port buffer ahead of them"
    set net [$bterm getNet]
    set iterms [$net getITerms]
  }
  if {[llength $iterms] != 1} {
    error "port cells: $name has [llength $iterms] cell pins on its net, where buffering left one"
  }
  set inst [[lindex $iterms 0] getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {__(buf|bufbuf|clkbuf|inv|clkinv|bufinv)_\d+$} $master]} {
    error "port cells: $name meets $master, not a buffer or inverter"
  }
  set box [$bterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set cell [$inst getMaster]
  lassign [nearest_row_point $rows [expr {$px - [$cell getWidth] / 2}] [expr {$py - [$cell getHeight] / 2}] \
    [$cell getWidth] [$cell getHeight]] x y
  lassign [$inst getLocation] old_x old_y
  set distance [expr {(abs($old_x - $x) + abs($old_y - $y)) / double([$block getDbUnitsPerMicron])}]
  set longest [expr {max($longest, $distance)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend kept_nets [get_nets [$net getName]]
  incr moved
}
set_dont_touch $kept_nets
puts "port cells: $moved placed beside their pins, farthest moved [format %.1f $longest] um; $moved port nets kept from repair"

# SRAM port clock gates beside their macro pins
source $::env(ROA_ROOT)/flow/sram_gates.tcl
place_sram_gates $rows

# Free the SRAM read capture flops, held at their macro pins through global placement
release_held_cells
