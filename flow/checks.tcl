# Flow checks that stop a stage

proc drop_spare_clocks {lines} {
  # Take the spare flops out of the unclocked pins: their clocks are tied low until a metal change uses them
  set spares [lsearch -all -inline -regexp $lines {^\s*spare_\S+_flop_\d+/CLK$}]
  set kept {}
  foreach line $lines {
    if {$line in $spares} {
      continue
    }
    if {[regexp {There are (\d+) unclocked register/latch pins} $line -> count] && $count == [llength $spares]} {
      continue
    }
    lappend kept $line
  }
  return $kept
}

proc check_constraints {report} {
  # Fail on any gap that check_setup finds: unconstrained endpoints, missing delays, unclocked registers, loops.
  check_setup -verbose > $report
  set stream [open $report]
  set findings [string trim [join [drop_spare_clocks [split [read $stream] "\n"]] "\n"]]
  close $stream
  if {$findings ne ""} {
    puts [join [lrange [split $findings "\n"] 0 40] "\n"]
    error "constraints have gaps, see $report"
  }
  puts "constraints: check_setup clean"
}

proc check_macro_places {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set notch_x [expr {round(($::env(ROA_NOTCH_X) - $::env(ROA_MARGIN_X)) * $dbu)}]
  set notch_y [expr {round(($::env(ROA_NOTCH_Y) - $::env(ROA_MARGIN_Y)) * $dbu)}]
  set grid [[$block getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
      error "macro $name reaches into the notch"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros $name and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
  if {[llength $macros] != 8} {
    error "expected 8 macros, found [llength $macros]"
  }
  puts "macros: 8 placed inside the core, on the grid, without overlap"
}

proc check_supplies {} {
  set block [ord::get_db_block]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || ![$net isSpecial]} {
      error "supply net $net_name is missing"
    }
    check_power_grid -net $net_name
  }

  # Every supply pin must be on its net, the SRAM rings included.
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are not connected"
  }
  puts "supplies: VDD and VSS reach every supply pin"
}
