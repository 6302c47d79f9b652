# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]

# Count the chains from the scan ports of the netlist
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}

# Hold every chain to 1,100 flops
set chain_target 1100
set chain_limit 1100
set domains {core_clk link_clk reg_clk}

# Give the cells first places, without timing
global_placement -density $::env(PLACE_DENSITY)

proc clock_source {iterm} {
  # Walk back from a clock pin through buffers, inverters and clock gates to a port.
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(sdlclkp|dlclkp)_} $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf4s\d+)_} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

proc hilbert_index {size x y} {
  set index 0
  for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    set index [expr {$index + $step * $step * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Sort the scan flops into clock domains
set die [$block getDieArea]
set grid 1024
set flops {}
foreach domain $domains {
  dict set flops $domain {}
}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set domain [clock_source [$inst findITerm CLK]]
  if {$domain ni $domains} {
    error "scan flop [$inst getName] is clocked from '$domain', outside the three clock domains"
  }
  lassign [$inst getLocation] x y
  set gx [expr {int(double($x - [$die xMin]) / [$die dx] * ($grid - 1))}]
  set gy [expr {int(double($y - [$die yMin]) / [$die dy] * ($grid - 1))}]
  dict lappend flops $domain [list [hilbert_index $grid $gx $gy] $inst]
}

# Share the chains out by domain size, each next chain to the domain with the longest chains
set shares {}
foreach domain $domains {
  dict set shares $domain 1
}
for {set used [llength $domains]} {$used < $chain_count} {incr used} {
  set longest ""
  foreach domain $domains {
    set length [expr {[llength [dict get $flops $domain]] / double([dict get $shares $domain])}]
    if {$longest eq "" || $length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr shares $longest
}
set longest_chain 0
foreach domain $domains {
  set count [llength [dict get $flops $domain]]
  set length [expr {int(ceil($count / double([dict get $shares $domain])))}]
  set longest_chain [expr {max($longest_chain, $length)}]
  puts "scan domain $domain: $count flops in [dict get $shares $domain] chains of up to $length"
}
if {$longest_chain > $chain_limit} {
  error "scan chains of $longest_chain flops exceed the limit of $chain_limit"
} elseif {$longest_chain > $chain_target} {
  puts "scan chains of $longest_chain flops run over the aim of $chain_target"
}

# Cut each domain's curve into chains, none ending on a synchronizer's first stage
set chains {}
foreach domain $domains {
  set ordered [lsort -integer -index 0 [dict get $flops $domain]]
  set share [dict get $shares $domain]
  set total [llength $ordered]
  for {set part 0} {$part < $share} {incr part} {
    set first [expr {$part * $total / $share}]
    set last [expr {($part + 1) * $total / $share - 1}]
    set chain {}
    foreach entry [lrange $ordered $first $last] {
      lappend chain [lindex $entry 1]
    }
    for {set tail [expr {[llength $chain] - 1}]} {$tail >= 0} {incr tail -1} {
      if {![string match "*meta_q*" [[lindex $chain $tail] getName]]} {
        break
      }
    }
    if {$tail < 0} {
      error "scan chain of $domain holds only synchronizer first stages"
    }
    set chain [concat [lreplace $chain $tail $tail] [list [lindex $chain $tail]]]
    set sum 0
    foreach inst $chain {
      set sum [expr {$sum + [lindex [$inst getLocation] 0]}]
    }
    lappend chains [list [expr {$sum / [llength $chain]}] $domain $chain]
  }
}

proc remove_driver_cone {net} {
  # Remove the tie cells and buffers that drove a net once it has no loads.
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    $iterm disconnect
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    set busy 0
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        set busy 1
      }
    }
    if {!$busy} {
      odb::dbInst_destroy $inst
      foreach input $inputs {
        set loads 0
        foreach pin [$input getITerms] {
          if {[$pin isInputSignal]} {
            incr loads
          }
        }
        if {$loads == 0 && [llength [$input getBTerms]] == 0} {
          remove_driver_cone $input
          odb::dbNet_destroy $input
        }
      }
    }
  }
}

# Give chains the scan port pairs in order along the south edge
set pairs {}
for {set index 0} {$index < $chain_count} {incr index} {
  set pin_box [[lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0] getBBox]
  lappend pairs [list [$pin_box xMin] $index]
}
set pairs [lsort -integer -index 0 $pairs]
set chains [lsort -real -index 0 $chains]
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]

foreach pair $pairs entry $chains {
  set index [lindex $pair 1]
  lassign $entry centre domain chain
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $chain {
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      $scan_data disconnect
    }
    $scan_data connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_q_[$inst getName]"]
    }
    set previous [$output getNet]
  }

  # Drive scan_out from the last flop through a buffer, in place of the tie from synthesis
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  remove_driver_cone $port_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $port_net
  puts [format "scan chain %d: %s, %d flops, ends on %s" $index $domain [llength $chain] [[lindex $chain end] getName]]
}

# Write the stitched netlist shared by both outlines
write_verilog -remove_cells sky130_fd_sc_hd__tapvpwrvgnd_1 $::env(ROA_SCAN_NETLIST)
puts "scan netlist: $::env(ROA_SCAN_NETLIST)"

source $::env(ROA_ROOT)/flow/checks.tcl
check_constraints $::env(REPORTS_DIR)/3_1_check_setup.rpt
