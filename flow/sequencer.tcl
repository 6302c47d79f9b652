# Line sequencer at mid-height of the west strip
#
# The sequencer takes every FIFO's head status and sends each its pop in the same cycle, so from mid-height
# of the west strip, beside links 7 and 8 and the mouth of the middle write channel where the crossbar
# sits, its longest pop wire runs half the strip. The placer put it north of the array beside the register
# file, and the pop to link 0 crossed the whole die. A region for it kept the links' own logic out of that
# part of the strip, which then crowded the channels, so its registers are held there instead, spread over
# every second row of a box at the strip's east side, and its logic is placed around them.

proc hold_sequencer {rows} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  lassign $::env(ROA_MACRO_Y) row_0 row_1 row_2
  set column_west [lindex $::env(ROA_MACRO_X) 0]
  set box [lmap value [list [expr {$column_west - 150.0}] [expr {$row_2 - 60.0}] [expr {$column_west - 6.0}] \
    [expr {$row_2 + 200.0}]] {expr {round($value * $units)}}]
  lassign $box x0 y0 x1 y1

  # Registers of the sequencer, the only named cells under it
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match u_line_seq.* [$inst getName]]} {
      lappend registers $inst
    }
  }
  if {![llength $registers]} {
    error "sequencer: no register of the line sequencer found"
  }

  # Every second row inside the box, south to north
  set slots {}
  foreach row [lsort -integer -index 1 $rows] {
    lassign $row rx0 ry0 rx1 ry1 orient
    if {$ry0 < $y0 || $ry1 > $y1 || $rx0 > $x0 || $rx1 < $x1} {
      continue
    }
    if {[llength $slots] % 2 == 0} {
      lappend slots [list $ry0 $orient]
    } else {
      lappend slots {}
    }
  }
  set slots [lsearch -all -inline -not -exact $slots {}]

  # Fill each row from the west with a site between neighbours
  set placed 0
  set gap [expr {round(1.38 * $units)}]
  foreach slot $slots {
    lassign $slot y orient
    set x $x0
    while {$placed < [llength $registers]} {
      set inst [lindex $registers $placed]
      set width [[$inst getMaster] getWidth]
      if {$x + $width > $x1} {
        break
      }
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set x [expr {$x + $width + $gap}]
      incr placed
    }
  }
  if {$placed < [llength $registers]} {
    error "sequencer: only $placed of [llength $registers] registers fit in the box"
  }
  puts "sequencer: $placed registers held in ([lmap value $box {expr {$value / double($units)}}]) um"
  return $placed
}
