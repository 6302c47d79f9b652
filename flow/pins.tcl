# Pin placement by interface

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set width $::env(ROA_DIE_WIDTH)
set margin_x $::env(ROA_MARGIN_X)
set margin_y $::env(ROA_MARGIN_Y)
lassign $::env(ROA_MACRO_X) column_west column_east
set array_east [expr {$column_east + 683.1}]

proc place_row {ports layer edge start pitch} {
  set position $start
  foreach port $ports {
    lassign $edge x y
    if {$x eq "-"} {
      set x $position
    } else {
      set y $position
    }
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

proc bus {name low high} {
  set bits {}
  for {set i $low} {$i <= $high} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Place links on the west edge, link 0 southmost, all below the revision B north edge
set west_low [expr {$margin_y + 20}]
set west_high [expr {$::env(ROA_DIE_HEIGHT_B) - $margin_y - 20}]
set link_pitch [expr {($west_high - $west_low) / 16.0}]
set bit_pitch 2.72
for {set link 0} {$link < 16} {incr link} {
  set center [expr {$west_low + ($link + 0.5) * $link_pitch}]
  set start [expr {$center - 7.5 * $bit_pitch}]
  place_row [bus link_data [expr {16 * $link}] [expr {16 * $link + 15}]] met3 {0 -} $start $bit_pitch
}

# Place the AXI4-Stream master on the east edge below the notch
set stream_ports [concat m_axis_tready m_axis_tvalid m_axis_tlast m_axis_tuser [bus m_axis_tdata 0 63]]
set stream_pitch 2.72
set stream_start [expr {$::env(ROA_NOTCH_Y) / 2.0 - [llength $stream_ports] * $stream_pitch / 2.0}]
place_row $stream_ports met3 [list $width -] $stream_start $stream_pitch

# Place the register port on the north edge over the array
set register_ports [concat reg_req reg_we [bus reg_addr 0 7] [bus reg_wdata 0 31] [bus reg_rdata 0 31] reg_ack]
set register_pitch 2.76
set array_middle [expr {($column_west + $array_east) / 2.0}]
set register_start [expr {$array_middle - [llength $register_ports] * $register_pitch / 2.0}]
place_row $register_ports met2 [list - $die_top] $register_start $register_pitch

# Place clocks, resets and test controls on the south edge
set gap_middle [expr {($column_west + 683.1 + $column_east) / 2.0}]
set south_pins [list \
  link_clk [expr {$margin_x + 30}] \
  link_rst_n [expr {$margin_x + 40}] \
  scan_en [expr {$gap_middle - 5}] \
  test_mode [expr {$gap_middle + 5}] \
  reg_clk [expr {$array_east + 30}] \
  reg_rst_n [expr {$array_east + 40}] \
  core_clk [expr {$array_east + 90}] \
  core_rst_n [expr {$array_east + 100}]]
foreach {port x} $south_pins {
  place_pin -pin_name $port -layer met2 -location [list $x 0] -force_to_die_boundary
}

# Spread the scan ports in pairs along the south edge, clear of the pins above
set chain_count [llength [get_ports scan_in*]]
set scan_start [expr {$margin_x + 80}]
set scan_pitch [expr {($width - 2 * $margin_x - 160) / double($chain_count)}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set x [expr {$scan_start + ($chain + 0.5) * $scan_pitch}]
  foreach {port taken} $south_pins {
    if {abs($x - $taken) < 5} {
      set x [expr {$taken + 5}]
    }
  }
  place_pin -pin_name "scan_in\[$chain\]" -layer met2 -location [list [expr {$x - 1.38}] 0] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer met2 -location [list [expr {$x + 1.38}] 0] -force_to_die_boundary
}

# Check that every port has a place
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place in the pin plan"
  }
}
