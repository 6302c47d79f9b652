# Core reset region flops
#
# Each region of the core domain leaves reset through a flop of its own, whose net reaches every register of
# the region. The placer put these flops between their input, the reset synchronizer at the south edge, and
# their loads, and the register file's reset then ran 2,000 um through 31 buffers. Each region flop and the
# test-mode bypass behind it are put at the centre of the region's registers before repair, which then
# builds the region's reset tree from there.

proc place_reset_flops {rows} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match u_*_reset.g_stage.released_q* [$inst getName]]} {
      continue
    }
    set flop [get_cells [$inst getName]]
    set output [get_pins -of_objects $flop -filter "direction == output"]
    set loads {}
    foreach pin [get_fanout -from $output -endpoints_only -flat] {
      lappend loads [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    }
    if {[llength $loads] < 2} {
      error "reset flops: [$inst getName] reaches [llength $loads] registers"
    }

    # Centre of the region's registers
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
      lassign [$load getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set cx [expr {round($sum_x / [llength $loads])}]
    set cy [expr {round($sum_y / [llength $loads])}]

    # The flop and the cells between it and the region's net
    set cells [list $inst]
    foreach pin [get_fanout -from $output -flat] {
      set cell [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {[lsearch -exact $loads $cell] < 0 && [lsearch -exact $cells $cell] < 0} {
        lappend cells $cell
      }
    }
    foreach cell $cells {
      set master [$cell getMaster]
      lassign [nearest_row_point $rows $cx $cy [$master getWidth] [$master getHeight]] x y orient
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
    }
    set units [$block getDbUnitsPerMicron]
    puts [format "reset flops: %s and %d cells behind it at (%.0f, %.0f) um, the centre of %d registers" \
      [$inst getName] [expr {[llength $cells] - 1}] [expr {$cx / double($units)}] [expr {$cy / double($units)}] [llength $loads]]
    incr moved
  }
  if {$moved != 6} {
    error "reset flops: found $moved region reset flops, where 6 are expected"
  }
}
