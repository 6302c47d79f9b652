# ECO on the routed layout, ahead of the final report
#
# The repair after detailed routing (detail_post.tcl) can end with a few pins over the slew limit, where a
# net that it buffered detoured again when it was routed anew. This stage reads the routed layout on the
# kit's extraction, as sign-off extracts it, sizes up the driver of each net that has a pin over the
# stage's slew aim, and routes the touched nets again; the rest of the layout keeps its place and wires.
# It writes the final stage's input, 6_1_fill.odb, in place of the plain copy of 5_route.odb, and leaves
# that copy as it is when there is nothing to mend.

source $::env(ROA_ROOT)/flow/timing.tcl

# Aim below the design's slew limit, by the margin that the kit's extraction can read under sign-off's
set ::eco_slew_limit 0.75
set ::eco_slew_aim [expr {$::eco_slew_limit * (1 - $::env(ECO_SLEW_MARGIN) / 100.0)}]

# Pins over the aim at either corner, with the test controls' case analysis lifted as sign-off reads them
proc eco_slew_misses {report} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_max_transition $::eco_slew_aim [current_design]
  report_check_types -max_slew -violators -digits 4 > $report
  set_max_transition $::eco_slew_limit [current_design]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set pins {}
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin slew]} {
      dict set pins $pin $slew
    } elseif {[string match "*VIOLATED*" $line]} {
      error "eco: cannot read the line '$line' of $report"
    }
  }
  close $stream
  return $pins
}

# Worst slew over the aim among a net's pins, from a report of the misses; 0 where none is over
proc eco_net_miss {misses net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    set name [get_full_name $pin]
    if {[dict exists $misses $name]} {
      set worst [expr {max($worst, [dict get $misses $name])}]
    }
  }
  return $worst
}

# Stronger cells of the same function as a master, weakest first: the kit names them by drive strength
proc eco_stronger_cells {master} {
  if {![regexp {^(sky130_fd_sc_hd__\w+)_(\d+)$} $master -> base drive]} {
    return {}
  }
  set dont_use [expr {[info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : {}}]
  set cells {}
  foreach cell [get_lib_cells -quiet */${base}_*] {
    set name [get_name $cell]
    if {[regexp "^${base}_(\\d+)\$" $name -> size] && $size > $drive && [lsearch -exact $dont_use $name] < 0} {
      dict set cells $size $name
    }
  }
  return [lmap size [lsort -integer [dict keys $cells]] { dict get $cells $size }]
}

read_kit_parasitics $::env(RESULTS_DIR)/6_0_eco
set misses [eco_slew_misses $::env(REPORTS_DIR)/6_0_eco_slew_before.rpt]
puts "eco: [dict size $misses] pins over the slew aim of $::eco_slew_aim ns before the ECO"

# The drivers of the nets with pins over the aim
set block [ord::get_db_block]
set drivers {}
dict for {name slew} $misses {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    error "eco: pin $name of the slew report not found"
  }
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    puts "eco: net [get_full_name $net] has no single cell driver; left to sign-off"
    continue
  }
  # A clock net inside the tree is mended like any other when a tree buffer or inverter drives it, since a
  # stronger driver only speeds its branch by some tens of picoseconds; any other clock net is left
  if {[sta::is_clock $driver]} {
    set master [get_property [get_cells -of_objects $driver] ref_name]
    if {![regexp {^sky130_fd_sc_hd__clk(buf|inv)_\d+$} $master]} {
      puts "eco: clock net [get_full_name $net] at $slew ns on $name, driven by $master, left to the tree"
      continue
    }
    puts "eco: clock net [get_full_name $net] at $slew ns on $name, driven by a tree $master"
  }
  dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_full_name $net]
}

# Size each driver up to the weakest cell that brings its net under the aim, on the same parasitics
set resized {}
set clones {}
dict for {instance net_name} $drivers {
  set cell [get_cells $instance]
  set original [get_property $cell ref_name]
  set net [get_nets $net_name]
  set before [eco_net_miss $misses $net]
  set chosen ""
  foreach candidate [eco_stronger_cells $original] {
    replace_cell $cell $candidate
    set after [eco_net_miss [eco_slew_misses $::env(REPORTS_DIR)/6_0_eco_slew_try.rpt] $net]
    set chosen $candidate
    if {$after == 0.0} {
      break
    }
  }
  if {$chosen eq "" && [sta::is_clock [get_pins -of_objects $net -filter "direction == output"]]} {
    puts "eco: $instance ($original) has no stronger cell; net $net_name at [format %.3f $before] ns is split"
    lappend clones $instance $net_name
    continue
  }
  if {$chosen eq ""} {
    puts "eco: $instance ($original) has no stronger cell; net $net_name left at [format %.3f $before] ns"
    continue
  }
  if {$after == 0.0} {
    puts "eco: $instance $original -> $chosen, net $net_name from [format %.3f $before] ns to under the aim"
  } else {
    puts "eco: $instance $original -> $chosen, net $net_name from [format %.3f $before] ns to [format %.3f $after] ns,\
      over the aim with the strongest cell"
  }
  lappend resized $instance
}

if {![llength $resized] && ![llength $clones]} {
  puts "eco: nothing to mend; the final stage reads the routed layout as it is"
  return
}

# Legalize the resized cells alone: fillers out, every other cell held in place
remove_fillers
set_routing_layers -signal $::env(ECO_ROUTING_LAYERS) -clock $::env(ECO_CLOCK_ROUTING_LAYERS)
set_route_capacity
if {[info exists ::env(ROA_SRAM_CLOCK_LAYERS_TCL)]} {
  source $::env(ROA_SRAM_CLOCK_LAYERS_TCL)
}
global_route -start_incremental

# Split a tree net whose driver has no stronger cell: a copy of the driver, on the same input, takes the
# sink farthest from it, so that each drives about half the load and the branch keeps its depth
foreach {instance net_name} $clones {
  set inst [$block findInst $instance]
  set out_net [$block findNet $net_name]
  set in_net [[$inst findITerm A] getNet]
  set origin [$inst getLocation]
  set far ""
  set far_distance -1
  foreach iterm [$out_net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set location [[$iterm getInst] getLocation]
    set distance [expr {abs([lindex $location 0] - [lindex $origin 0]) + abs([lindex $location 1] - [lindex $origin 1])}]
    if {$distance > $far_distance} {
      set far $iterm
      set far_distance $distance
    }
  }
  if {$far eq ""} {
    error "eco: net $net_name has no sink to move"
  }
  set copy [odb::dbInst_create $block [$inst getMaster] "${instance}_eco"]
  $copy setOrient [$inst getOrient]
  $copy setLocation {*}$origin
  $copy setPlacementStatus PLACED
  set copy_net [odb::dbNet_create $block "${net_name}_eco"]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $in_net
  [$copy findITerm Y] connect $copy_net
  set sink_name "[[$far getInst] getName]/[[$far getMTerm] getName]"
  $far disconnect
  $far connect $copy_net
  puts "eco: ${instance}_eco drives $sink_name on the new net ${net_name}_eco"
  lappend resized $instance "${instance}_eco"
}

set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $resized} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route again every net on a resized cell, supplies apart
set touched {}
foreach name $resized {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getName] ni $touched} {
      lappend touched [$net getName]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
}
puts "eco: [llength $resized] cells resized, [llength $touched] nets routed again: [join $touched {, }]"
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1 \
  -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)]
detailed_route {*}$route_args
for {set round 1} {[check_antennas] && $round <= 3} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
if {[check_antennas]} {
  error "eco: antenna violations remain after three repairs"
}

# Fill and supplies as the route stage leaves them
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

# The slew misses and the slack after the ECO, on the kit's extraction again
read_kit_parasitics $::env(RESULTS_DIR)/6_0_eco
set misses [eco_slew_misses $::env(REPORTS_DIR)/6_0_eco_slew_after.rpt]
puts "eco: [dict size $misses] pins over the slew aim of $::eco_slew_aim ns after the ECO"
report_slack_table $::env(REPORTS_DIR)/6_0_eco_timing.rpt
write_db $::env(RESULTS_DIR)/6_1_fill.odb
