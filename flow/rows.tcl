# Row points

# Box of every row in database units, and its orientation
proc core_rows {} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
  }
  return $rows
}

# Nearest point of a row at which a cell of the given size fits, for the nearest legal area to a pin, with
# the row's orientation
proc nearest_row_point {rows x y width height} {
  set best {}
  set best_distance {}
  foreach row $rows {
    lassign $row x0 y0 x1 y1 orient
    set cx [expr {min(max($x, $x0), $x1 - $width)}]
    set cy [expr {min(max($y, $y0), $y1 - $height)}]
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best [list $cx $cy $orient]
      set best_distance $distance
    }
  }
  return $best
}

# Let legalization and repair move the cells held through global placement, the only firm standard cells:
# the 256 SRAM read capture flops
proc release_held_cells {} {
  set expected 256
  set released 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
      incr released
    }
  }
  if {$released != $expected} {
    error "held cells: released $released firm cells, where $expected are held"
  }
  puts "held cells: $released released after global placement"
}
