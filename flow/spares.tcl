# Spare cells

# Spare gates stay in the base layers for metal-only changes after tape-out. Each tile of the core that
# holds enough logic gets one cluster beside the centre of its cells, so that a later change finds a spare
# of every kind within about one tile. Inputs are tied low through the cluster's own tie cell.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set tile_size 250.0
set least_cells 120
set cluster {
  inv sky130_fd_sc_hd__inv_2 2
  nand sky130_fd_sc_hd__nand2_2 2
  nor sky130_fd_sc_hd__nor2_2 2
  mux sky130_fd_sc_hd__mux2_2 1
  buf sky130_fd_sc_hd__buf_2 2
  flop sky130_fd_sc_hd__sdfxtp_1 1
}

# Count the logic cells of each tile and sum their places
set tiles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced]} {
    continue
  }
  lassign [$inst getLocation] x y
  set key [list [expr {int($x / $dbu / $tile_size)}] [expr {int($y / $dbu / $tile_size)}]]
  if {[dict exists $tiles $key]} {
    lassign [dict get $tiles $key] count sum_x sum_y
  } else {
    lassign {0 0 0} count sum_x sum_y
  }
  dict set tiles $key [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
}

# Lay one cluster at the mean place of each tile's cells
set clusters 0
set spares 0
foreach key [lsort -dictionary [dict keys $tiles]] {
  lassign [dict get $tiles $key] count sum_x sum_y
  if {$count < $least_cells} {
    continue
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set prefix "spare_[join $key _]"

  # Make the tie cell and its net
  set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] ${prefix}_tie]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set low [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm LO] connect $low
  set gates [list $tie]

  # Make the spare gates with every input on the tie
  foreach {kind name copies} $cluster {
    set master [$db findMaster $name]
    for {set copy 0} {$copy < $copies} {incr copy} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$copy]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
          $iterm connect $low
        }
      }
      if {$kind ne "flop"} {
        lappend gates $inst
      }
      incr spares
    }
  }

  # Keep repair away from them; the flops stay free, since the tree builder stops on a held flop
  set_dont_touch [lmap inst $gates {get_cells [$inst getName]}]
  set_dont_touch [get_nets [$low getName]]
  incr clusters
}
puts "spare cells: $spares in $clusters clusters of [expr {$spares / max($clusters, 1)}], tiles of $tile_size um"
