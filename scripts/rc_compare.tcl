# Net and path timing on one set of parasitics

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "rc_compare: $name is not set"
  }
  return $default
}

proc input_file {name} {
  set file [setting $name]
  if {![file exists $file]} {
    error "rc_compare: $name names $file, which does not exist"
  }
  return $file
}

set layout [input_file RC_LAYOUT]
set parasitics [setting RC_PARASITICS]
set selection_file [setting RC_SELECTION]
set output_file [setting RC_OUTPUT]
set count [setting RC_COUNT 50]
set started [clock seconds]

# Read the cells of each corner, with the typical view of the SRAM at both
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
define_corners slow fast
foreach {corner library} {slow ss_100C_1v60 fast ff_n40C_1v95} {
  read_liberty -corner $corner $cell_libs/sky130_fd_sc_hd__$library.lib
  read_liberty -corner $corner [input_file RC_SRAM_LIB]
}

# Read the routed layout
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $platform/lef/sky130_fd_sc_hd.tlef
  read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
  read_lef [input_file RC_SRAM_LEF]
  read_def $layout
}

# Read the constraints in their own capacitance unit, since sign-off writes its effective constraints in fF
set_cmd_units -time ns -capacitance [setting RC_SDC_CAP_UNIT pF] -resistance kohm
read_sdc [input_file RC_SDC]
set_propagated_clock [all_clocks]
set_cmd_units -time ns -capacitance pF -resistance kohm

# Load the parasitics: an estimate from the global routes, or one SPEF file per corner
if {$parasitics eq "estimate"} {
  source [input_file RC_LAYER_TCL]
  estimate_parasitics -global_routing
} elseif {$parasitics eq "spef"} {
  read_spef -corner slow [input_file RC_SPEF_SLOW]
  read_spef -corner fast [input_file RC_SPEF_FAST]
} else {
  error "rc_compare: RC_PARASITICS is $parasitics, not estimate or spef"
}
puts "rc_compare: $parasitics parasitics loaded after [expr {[clock seconds] - $started}] s"

# Choose the nets and endpoints on the reference run, and keep them for the others
set choosing [expr {![file exists $selection_file]}]
if {$choosing} {
  set lengths {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    lappend lengths [list [$net getName] [[$net getWire] getLength]]
  }
  set stream [open $selection_file w]
  foreach item [lrange [lsort -integer -decreasing -index 1 $lengths] 0 $count-1] {
    puts $stream "net [lindex $item 0]"
  }
  foreach {check delay corner} {setup max slow hold min fast} {
    set ends [find_timing_paths -path_delay $delay -scenes $corner -group_path_count $count \
      -endpoint_path_count 1 -sort_by_slack]
    set endpoints {}
    foreach end $ends {
      set endpoint [get_full_name [get_property $end endpoint]]
      if {$endpoint ni $endpoints && [llength $endpoints] < $count} {
        lappend endpoints $endpoint
        puts $stream "$check $endpoint"
      }
    }
  }
  close $stream
  puts "rc_compare: wrote the selection to $selection_file"
}
set stream [open $selection_file]
set selection [split [string trim [read $stream]] "\n"]
close $stream

proc worst_slew {pin corner} {
  # Take the larger of the rising and falling slew
  sta::redirect_string_begin
  report_slews -scenes $corner -digits 6 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
    error "rc_compare: no slew read at $pin on $corner: $text"
  }
  return [expr {max($rise, $fall)}]
}

proc arc_delays_of_corner {driver load corner} {
  # Arc delays come two to a corner (early and late) in the order of the corners
  set index [lsearch [list slow fast] $corner]
  set largest 0.0
  set edges [[lindex [$load vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ne "wire" || [$edge from_pin] ne $driver} {
      continue
    }
    foreach arc [$edge timing_arcs] {
      set delays [lrange [$edge arc_delays $arc] [expr {2 * $index}] [expr {2 * $index + 1}]]
      set largest [expr {max($largest, [tcl::mathfunc::max {*}$delays])}]
    }
  }
  $edges finish
  return [expr {$largest * 1e9}]
}

set output [open $output_file w]
puts $output "set\tobject\tcorner\twire_cap_ff\tdelay_ns\tslew_ns\tslack_ns\tlimit_ns"

# Measure the slack of the worst path to each endpoint
set measured 0
foreach line $selection {
  lassign $line kind name
  if {$kind ni {setup hold}} {
    continue
  }
  set delay [expr {$kind eq "setup" ? "max" : "min"}]
  set corner [expr {$kind eq "setup" ? "slow" : "fast"}]
  set endpoint [get_pins -quiet $name]
  if {$endpoint eq ""} {
    set endpoint [get_ports $name]
  }
  set ends [find_timing_paths -to $endpoint -path_delay $delay -scenes $corner -group_path_count 1 \
    -endpoint_path_count 1]
  if {![llength $ends]} {
    error "rc_compare: no $kind path to $name"
  }
  set slack [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]
  puts $output [join [list $kind $name $corner - - - $slack -] \t]
  incr measured
}
puts "rc_compare: $measured path slacks measured"

# Measure the nets with the test controls' case analysis lifted, so that every net has a slew
unset_case_analysis [get_ports {scan_en test_mode}]

# Keep the pins that the reference reads over their slew limit at the slow corner
if {$choosing} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes slow -no_line_splits
  set text [sta::redirect_string_end]
  set stream [open $selection_file a]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin limit] && $pin ni $pins} {
      lappend pins $pin
      lappend selection "limit $pin $limit"
      puts $stream "limit $pin $limit"
    }
  }
  close $stream
  puts "rc_compare: [llength $pins] pins over the slew limit added to the selection"
}

# Measure the slew at those pins
set measured 0
foreach line $selection {
  lassign $line kind name limit
  if {$kind ne "limit"} {
    continue
  }
  set slew [worst_slew $name slow]
  puts $output [join [list limit $name slow - - [format %.5f $slew] - $limit] \t]
  incr measured
}
puts "rc_compare: slew measured at $measured pins"

set measured 0
foreach line $selection {
  lassign $line kind name
  if {$kind ne "net"} {
    continue
  }
  set net [sta::find_net $name]
  if {$net eq "NULL"} {
    error "rc_compare: net $name is missing"
  }
  set drivers [sta::net_driver_pins $net]
  set loads [sta::net_load_pins $net]
  if {[llength $drivers] != 1 || ![llength $loads]} {
    error "rc_compare: net $name has [llength $drivers] drivers and [llength $loads] loads"
  }
  set driver [lindex $drivers 0]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set cap [expr {[$net wire_capacitance $scene max] * 1e15}]
    if {$cap <= 0} {
      error "rc_compare: net $name has no wire capacitance on $corner"
    }
    set delay 0.0
    set slew 0.0
    foreach load $loads {
      set delay [expr {max($delay, [arc_delays_of_corner $driver $load $corner])}]
      set slew [expr {max($slew, [worst_slew [get_full_name $load] $corner])}]
    }
    puts $output [join [list net $name $corner [format %.3f $cap] [format %.5f $delay] [format %.5f $slew] - -] \t]
  }
  incr measured
}
close $output
puts "rc_compare: $measured nets measured, written to $output_file after [expr {[clock seconds] - $started}] s"
