# Change 1: LOCK_LOST set only for enabled links

# Each link i gets an AND of u_regs.locked_q[i] with u_regs.link_enable_q[i], made from spare cells of the
# released layout. The functional loads of locked_q[i] move to the AND's output; the flop's scan load stays
# on its own net. Spares are rewired in metal only: no cell is added, removed, moved or resized.
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(ECO_REPORT) w]

proc note {stream text} {
  puts $text
  puts $stream $text
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc iterm_point {iterm} {
  center [$iterm getInst]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Find the flops of each link and the functional loads of its lock flop
set links {}
foreach inst [$block getInsts] {
  if {![regexp {^u_regs\.locked_q\\\[(\d+)\\\]} [$inst getName] -> link]} {
    continue
  }
  set locked_net [[$inst findITerm Q] getNet]
  set functional {}
  set scan {}
  foreach iterm [$locked_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend scan $iterm
    } else {
      lappend functional $iterm
    }
  }
  dict set links $link [dict create flop $inst net $locked_net functional $functional scan $scan]
}

# Drive strength of a cell, from the size in its name
proc strength {inst} {
  if {[regexp {_(\d+)$} [[$inst getMaster] getName] -> size]} {
    return $size
  }
  return 1
}

# Each link's enable as the flop gives it, and as every buffer and inverter of its fan-out tree gives it
proc buffered_copies {net polarity} {
  set copies {}
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isOutputSignal] || ![regexp {__(clk)?(buf|inv)_\d+$} $master -> clock kind]} {
      continue
    }
    foreach pin [[$iterm getInst] getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        set copy_polarity [expr {$kind eq "buf" ? $polarity : !$polarity}]
        lappend copies [dict create net [$pin getNet] polarity $copy_polarity strength [strength [$iterm getInst]] \
          driver [[$iterm getInst] getName]]
        lappend copies {*}[buffered_copies [$pin getNet] $copy_polarity]
      }
    }
  }
  return $copies
}

foreach inst [$block getInsts] {
  if {![regexp {^u_regs\.link_enable_q\\\[(\d+)\\\]} [$inst getName] -> link] || ![dict exists $links $link]} {
    continue
  }
  set enable_net [[$inst findITerm Q] getNet]
  set sources [list [dict create net $enable_net polarity 1 strength [strength $inst] driver [$inst getName]]]
  lappend sources {*}[buffered_copies $enable_net 1]
  dict set links $link enable_flop $inst
  dict set links $link enable_net $enable_net
  dict set links $link enable_sources $sources
}
if {[dict size $links] != 16} {
  error "eco1: found [dict size $links] lock flops, expected 16"
}
dict for {link data} $links {
  if {![dict exists $data enable_net] || ![llength [dict get $data functional]]} {
    error "eco1: link $link lacks its enable flop or a functional load of its lock flop"
  }
}

# Collect the free spare AND slots: the mux with one data input tied, and each NAND2 with an inverter
proc free_spare {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return ""
    }
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![string match spare_*_low [[$iterm getNet] getName]])} {
      return ""
    }
  }
  return $inst
}

set slots {}
foreach tie [$block getInsts] {
  if {![regexp {^(spare_(\d+)_(\d+))_tie$} [$tie getName] -> prefix column row]} {
    continue
  }
  set mux [free_spare $block ${prefix}_mux_0]
  if {$mux ne ""} {
    lappend slots [dict create kind mux cells [list $mux] place [center $mux] cluster $prefix tile "$column,$row"]
  }
  foreach copy {0 1} {
    set nand [free_spare $block ${prefix}_nand_$copy]
    set inv [free_spare $block ${prefix}_inv_$copy]
    if {$nand ne "" && $inv ne ""} {
      lappend slots [dict create kind nand_inv cells [list $nand $inv] place [center $nand] cluster $prefix tile "$column,$row"]
    }
  }
}
note $report "eco1: [dict size $links] links, [llength $slots] free spare AND slots"

# Shortest distance from a place to the pins of a net
proc reach {place net} {
  set nearest ""
  foreach iterm [$net getITerms] {
    set length [distance $place [iterm_point $iterm]]
    if {$nearest eq "" || $length < $nearest} {
      set nearest $length
    }
  }
  return $nearest
}

# Plan a slot for a link: the new wire from the lock flop, from the best enable source and to the loads.
# Each length counts in proportion to the load it puts on its driver (a spare drives the loads at twice
# a flop's strength), since slew grows with it. The plan's reach is its longest such length.
proc plan_slot {slot data dbu} {
  set place [dict get $slot place]
  set locked_leg [distance $place [iterm_point [[dict get $data flop] findITerm Q]]]
  set output_leg 0
  foreach iterm [dict get $data functional] {
    set output_leg [expr {$output_leg + [distance $place [iterm_point $iterm]]}]
  }
  set best ""
  foreach source [dict get $data enable_sources] {
    if {[dict get $slot kind] eq "nand_inv" && ![dict get $source polarity]} {
      continue
    }
    set leg [reach $place [dict get $source net]]
    set load [expr {double($leg) / [dict get $source strength]}]
    if {$best eq "" || $load < [dict get $best load]} {
      set best [dict create source $source leg $leg load $load]
    }
  }
  set unit [expr {100.0 * $dbu}]
  set loads [list [expr {$locked_leg / $unit}] [expr {[dict get $best load] / $unit}] [expr {$output_leg / 2 / $unit}]]
  set cost 0.0
  foreach load $loads {
    set cost [expr {$cost + $load ** 2}]
  }
  dict create cost $cost reach [tcl::mathfunc::max {*}$loads] locked_leg $locked_leg enable_leg [dict get $best leg] source [dict get $best source] output_leg $output_leg
}

# Cost of every slot for every link
set plans {}
set pairs {}
dict for {link data} $links {
  set index 0
  foreach slot $slots {
    set plan [plan_slot $slot $data $dbu]
    dict set plans $link,$index $plan
    lappend pairs [list [dict get $plan cost] $link $index]
    incr index
  }
}

# Least total cost by the shortest augmenting path method (Hungarian), links as rows and slots as columns
proc assign {rows columns cost} {
  set infinity 1e30
  set potential_row [lrepeat [expr {$rows + 1}] 0.0]
  set potential_column [lrepeat [expr {$columns + 1}] 0.0]
  set match [lrepeat [expr {$columns + 1}] 0]
  set way [lrepeat [expr {$columns + 1}] 0]
  for {set row 1} {$row <= $rows} {incr row} {
    lset match 0 $row
    set column0 0
    set least [lrepeat [expr {$columns + 1}] $infinity]
    set used [lrepeat [expr {$columns + 1}] 0]
    while 1 {
      lset used $column0 1
      set row0 [lindex $match $column0]
      set delta $infinity
      set column1 0
      for {set column 1} {$column <= $columns} {incr column} {
        if {[lindex $used $column]} {
          continue
        }
        set current [expr {[dict get $cost [expr {$row0 - 1}],[expr {$column - 1}]] - [lindex $potential_row $row0] - [lindex $potential_column $column]}]
        if {$current < [lindex $least $column]} {
          lset least $column $current
          lset way $column $column0
        }
        if {[lindex $least $column] < $delta} {
          set delta [lindex $least $column]
          set column1 $column
        }
      }
      for {set column 0} {$column <= $columns} {incr column} {
        if {[lindex $used $column]} {
          set matched [lindex $match $column]
          lset potential_row $matched [expr {[lindex $potential_row $matched] + $delta}]
          lset potential_column $column [expr {[lindex $potential_column $column] - $delta}]
        } else {
          lset least $column [expr {[lindex $least $column] - $delta}]
        }
      }
      set column0 $column1
      if {[lindex $match $column0] == 0} {
        break
      }
    }
    while 1 {
      set column1 [lindex $way $column0]
      lset match $column0 [lindex $match $column1]
      set column0 $column1
      if {$column0 == 0} {
        break
      }
    }
  }
  set result {}
  for {set column 1} {$column <= $columns} {incr column} {
    if {[lindex $match $column] != 0} {
      dict set result [expr {[lindex $match $column] - 1}] [expr {$column - 1}]
    }
  }
  return $result
}

# Least total cost of the plans whose reach is within a bound; a plan over it costs so much that it is
# taken only where no assignment avoids it
set link_names [lsort -integer [dict keys $links]]
proc assign_within {bound} {
  upvar link_names link_names slots slots plans plans
  set cost {}
  for {set row 0} {$row < [llength $link_names]} {incr row} {
    for {set column 0} {$column < [llength $slots]} {incr column} {
      set plan [dict get $plans [lindex $link_names $row],$column]
      dict set cost $row,$column [expr {[dict get $plan reach] <= $bound ? [dict get $plan cost] : 1e9}]
    }
  }
  set chosen {}
  set reach 0.0
  dict for {row column} [assign [llength $link_names] [llength $slots] $cost] {
    set link [lindex $link_names $row]
    dict set chosen $link $column
    set reach [expr {max($reach, [dict get $plans $link,$column reach])}]
  }
  list $chosen $reach
}

# Find the least bound on the reach for which every link has a plan, then the least total cost within it
set bounds [lsort -real -unique [lmap {key plan} $plans { dict get $plan reach }]]
set low 0
set high [expr {[llength $bounds] - 1}]
while {$low < $high} {
  set middle [expr {($low + $high) / 2}]
  lassign [assign_within [lindex $bounds $middle]] chosen reach
  if {$reach <= [lindex $bounds $middle]} {
    set high $middle
  } else {
    set low [expr {$middle + 1}]
  }
}
lassign [assign_within [lindex $bounds $low]] chosen reach
if {[dict size $chosen] != [dict size $links]} {
  error "eco1: only [dict size $chosen] links were given a spare slot"
}
note $report [format "eco1: longest new wire on one driver, scaled by its strength: %.1f um" [expr {$reach * 100}]]

if {[llength [lsort -unique [dict values $chosen]]] != [dict size $chosen]} {
  error "eco1: two links were given one spare slot"
}

# Fingerprint of the cells and their places, to be unchanged at the end
proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    lappend places [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  lsort -index 0 $places
}
set places_before [cell_places $block]

# Open the incremental global route before any connection changes
global_route -start_incremental

# Give a lock flop whose new wire would still be long a spare buffer near it as a repeater, where one
# shortens its longest wire per driver strength by a fifth or more; the flop then drives only the wire to
# the buffer
set repeat_from [expr {180 * $dbu}]
set buffers {}
foreach tie [$block getInsts] {
  if {[regexp {^(spare_\d+_\d+)_tie$} [$tie getName] -> prefix]} {
    foreach copy {0 1} {
      set buffer [free_spare $block ${prefix}_buf_$copy]
      if {$buffer ne ""} {
        lappend buffers $buffer
      }
    }
  }
}
set candidates {}
foreach link [lsort -integer [dict keys $chosen]] {
  if {[dict get $plans $link,[dict get $chosen $link] locked_leg] > $repeat_from} {
    lappend candidates $link
  }
}

# Reach of each candidate through each buffer, and without one; the least bound on the longest reach is
# found as for the slots, each candidate having a column of its own for going without a buffer
set options [concat $buffers [lmap link $candidates { list none $link }]]
set reaches {}
for {set row 0} {$row < [llength $candidates]} {incr row} {
  set link [lindex $candidates $row]
  set flop_place [iterm_point [[dict get $links $link flop] findITerm Q]]
  set slot_place [dict get [lindex $slots [dict get $chosen $link]] place]
  set leg [distance $flop_place $slot_place]
  for {set column 0} {$column < [llength $options]} {incr column} {
    set option [lindex $options $column]
    if {[lindex $option 0] eq "none"} {
      set reach [expr {[lindex $option 1] == $link ? double($leg) : 1e12}]
    } else {
      set place [center $option]
      set reach [expr {max([distance $flop_place $place], double([distance $place $slot_place]) / [strength $option])}]
      if {$reach > 0.8 * $leg} {
        set reach 1e12
      }
    }
    dict set reaches $row,$column [expr {$reach / $dbu}]
  }
}
proc repeat_within {bound} {
  upvar candidates candidates options options reaches reaches
  set cost {}
  dict for {key reach} $reaches {
    dict set cost $key [expr {$reach <= $bound ? $reach : 1e9}]
  }
  set worst 0.0
  set result {}
  dict for {row column} [assign [llength $candidates] [llength $options] $cost] {
    set worst [expr {max($worst, [dict get $reaches $row,$column])}]
    dict set result [lindex $candidates $row] [lindex $options $column]
  }
  list $result $worst
}
set repeaters {}
if {[llength $candidates]} {
  set bounds [lsort -real -unique [lmap {key reach} $reaches { expr {$reach < 1e9 ? $reach : [continue]} }]]
  set low 0
  set high [expr {[llength $bounds] - 1}]
  while {$low < $high} {
    set middle [expr {($low + $high) / 2}]
    lassign [repeat_within [lindex $bounds $middle]] result worst
    if {$worst <= [lindex $bounds $middle]} {
      set high $middle
    } else {
      set low [expr {$middle + 1}]
    }
  }
  lassign [repeat_within [lindex $bounds $low]] result worst
  dict for {link option} $result {
    if {[lindex $option 0] ne "none"} {
      dict set repeaters $link $option
    }
  }
  note $report [format "eco1: %d lock wires over %.0f um, %d of them repeated; longest lock wire per driver strength %.1f um" \
    [llength $candidates] [expr {$repeat_from / $dbu}] [dict size $repeaters] $worst]
}

# Rewire each chosen slot
set touched {}
foreach link [lsort -integer [dict keys $chosen]] {
  set data [dict get $links $link]
  set slot [lindex $slots [dict get $chosen $link]]
  set plan [dict get $plans $link,[dict get $chosen $link]]
  set source [dict get $plan source]
  set locked_net [dict get $data net]
  set enable_net [dict get $source net]
  set cells [dict get $slot cells]
  set tie_net ""
  foreach iterm [[lindex $cells 0] getITerms] {
    if {[$iterm isInputSignal]} {
      set tie_net [$iterm getNet]
    }
  }
  foreach cell $cells {
    $cell setDoNotTouch 0
  }
  $tie_net setDoNotTouch 0
  lappend touched $locked_net $enable_net $tie_net

  # Repeat the lock through a spare buffer where one was chosen
  set lock_input $locked_net
  set repeat_text ""
  if {[dict exists $repeaters $link]} {
    set buffer [dict get $repeaters $link]
    set buffer_tie [[$buffer findITerm A] getNet]
    $buffer setDoNotTouch 0
    $buffer_tie setDoNotTouch 0
    set lock_input [odb::dbNet_create $block "eco1_lock_repeat_$link"]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $locked_net
    [$buffer findITerm X] connect $lock_input
    lappend touched $buffer_tie $lock_input
    set flop_place [iterm_point [[dict get $data flop] findITerm Q]]
    set repeat_text [format "; lock repeated by %s, %.1f um from the flop and %.1f um from the AND" [$buffer getName] \
      [expr {double([distance $flop_place [center $buffer]]) / $dbu}] \
      [expr {double([distance [center $buffer] [dict get $slot place]]) / $dbu}]]
  }

  # Make the AND; a mux takes the enable either way round, its other data input staying tied low
  set output_net [odb::dbNet_create $block "eco1_lock_lost_enable_$link"]
  if {[dict get $slot kind] eq "mux"} {
    set mux [lindex $cells 0]
    set data_pin [expr {[dict get $source polarity] ? "A1" : "A0"}]
    [$mux findITerm $data_pin] disconnect
    [$mux findITerm $data_pin] connect $lock_input
    [$mux findITerm S] disconnect
    [$mux findITerm S] connect $enable_net
    [$mux findITerm X] connect $output_net
  } else {
    lassign $cells nand inv
    set middle_net [odb::dbNet_create $block "eco1_lock_lost_enable_${link}_n"]
    [$nand findITerm A] disconnect
    [$nand findITerm A] connect $lock_input
    [$nand findITerm B] disconnect
    [$nand findITerm B] connect $enable_net
    [$nand findITerm Y] connect $middle_net
    [$inv findITerm A] disconnect
    [$inv findITerm A] connect $middle_net
    [$inv findITerm Y] connect $output_net
    lappend touched $middle_net
  }
  lappend touched $output_net

  # Move the functional loads; the scan load stays on the flop's net
  foreach iterm [dict get $data functional] {
    $iterm disconnect
    $iterm connect $output_net
  }

  # Record the slot
  set loads [lmap iterm [dict get $data functional] { format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
  set scan_loads [lmap iterm [dict get $data scan] { format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
  lassign [dict get $slot place] x y
  note $report [format "eco1: link %2d: %-8s %-34s tile %-4s at %7.2f %7.2f um; lock flop %5.1f um away; enable from %s (%s) %5.1f um away; loads %5.1f um away" \
    $link [dict get $slot kind] [join [lmap cell $cells { $cell getName }] ,] [dict get $slot tile] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double([dict get $plan locked_leg]) / $dbu}] \
    [dict get $source driver] [expr {[dict get $source polarity] ? "true" : "inverted"}] \
    [expr {double([dict get $plan enable_leg]) / $dbu}] [expr {double([dict get $plan output_leg]) / $dbu}]]$repeat_text
  puts $report "eco1: link $link: functional loads moved: [join $loads {, }]; scan loads kept: [join $scan_loads {, }]"
}

# Route each lock flop's net and each repeated lock at twice the spacing, since these weak drivers carry
# the longest new wires and their slew grows with the coupling to neighbours
create_ndr -name eco1_spaced -spacing *2
dict for {link data} $links {
  assign_ndr -ndr eco1_spaced -net [[dict get $data net] getName]
}
foreach net [$block getNets] {
  if {[string match eco1_lock_repeat_* [$net getName]]} {
    assign_ndr -ndr eco1_spaced -net [$net getName]
  }
}

# Drop the old wires of every touched net, so that each is routed again whole
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
note $report "eco1: nets rerouted: [llength $touched]"
foreach net $touched {
  puts $report "eco1: rerouted net [$net getName]"
}

# Route the touched nets globally, then in detail
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1 {*}$::env(ECO_ROUTE_ARGS)
check_antennas -report_file $::env(ECO_ANTENNA_REPORT)
if {[cell_places $block] ne $places_before} {
  error "eco1: the routing changed a cell or its place"
}
note $report "eco1: [llength $places_before] cells, every one of them kept in its place with its master"
close $report

write_db $::env(ECO_OUT_ODB)
