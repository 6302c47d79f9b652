# Clock tree insertion delay, skew and slew

namespace eval check_clocks {
  variable failed 0
  variable passed 0
  variable slew_limits {}
}

proc check_clocks::setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "check_clocks: $name is not set"
  }
  return $default
}

proc check_clocks::judge {ok text} {
  variable failed
  variable passed
  if {$ok} {
    incr passed
    puts "clocks: $text: pass"
  } else {
    incr failed
    puts "clocks: $text: FAIL"
  }
}

# Targets in ns, at every corner and mode; the reasons are given in the verification chapter
# (sram_slew: the rising edge at each SRAM clock pin, behind its port gate, at the typical corner)
set targets {
  core_clk {skew 0.30 insertion 3.00 sram_slew 0.15}
  link_clk {skew 0.75 insertion 7.50}
  reg_clk {skew 0.90 insertion 9.00}
}
set sram_slew_corner typical
foreach {clock quantity value} [check_clocks::setting CLOCK_TARGETS " "] {
  puts "clocks: target $clock $quantity set to $value ns"
  dict set targets $clock $quantity $value
}

set mode [check_clocks::setting CLOCK_MODE]
set files {}
foreach name {CLOCK_DEF CLOCK_SRAM_LEF CLOCK_SRAM_LIB CLOCK_SDC} {
  set file [check_clocks::setting $name]
  if {![file exists $file]} {
    error "check_clocks: $name names $file, which does not exist"
  }
  dict set files $name $file
}
set started [clock seconds]

# Find sign-off's parasitics of each corner, named by the corner's library
set signoff_run [check_clocks::setting CLOCK_SIGNOFF]
set corners {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}
set parasitics {}
dict for {corner library} $corners {
  set spef [file join $signoff_run parasitics $library.spef]
  check_clocks::judge [file exists $spef] "$mode $corner parasitics from sign-off, $spef"
  dict set parasitics $corner $spef
}

# Accept them only from the sign-off run that read this DEF, whose record lists it by checksum.
# Parasitics left from an earlier layout would otherwise go unnoticed.
package require json
set record [file join $signoff_run report.json]
set digest [lindex [exec sha256sum [dict get $files CLOCK_DEF]] 0]
set inputs {}
if {[file exists $record]} {
  set channel [open $record]
  set report [json::json2dict [read $channel]]
  close $channel
  if {[dict exists $report inputs]} {
    set inputs [dict get $report inputs]
  }
}
check_clocks::judge [expr {$digest in [dict values $inputs]}] \
  "$mode sign-off record $record lists the DEF read here (sha256 [string range $digest 0 11])"
if {$check_clocks::failed} {
  puts "$check_clocks::passed passed, $check_clocks::failed failed"
  exit 1
}

# Read the layout with the cells of each corner; the SRAM has a typical view only
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef [dict get $files CLOCK_SRAM_LEF]
define_corners {*}[dict keys $corners]
dict for {corner library} $corners {
  read_liberty -corner $corner $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$library.lib
  read_liberty -corner $corner [dict get $files CLOCK_SRAM_LIB]
}
read_def [dict get $files CLOCK_DEF]

# Give each corner its own parasitics
dict for {corner spef} $parasitics {
  puts "clocks: reading $spef for the $corner corner"
  read_spef -corner $corner $spef
}

# Record every slew limit on clock paths while the constraints are read
rename set_max_transition check_clocks::sdc_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set values [lsearch -all -inline -regexp $args {^[0-9.]+$}]
    set objects [lindex $args end]
    set clocks [lmap clock [get_clocks -quiet $objects] { get_name $clock }]
    if {![llength $clocks]} {
      set clocks [lmap clock [all_clocks] { get_name $clock }]
    }
    foreach clock $clocks {
      dict set check_clocks::slew_limits $clock [lindex $values 0]
    }
  }
  uplevel 1 [list check_clocks::sdc_max_transition {*}$args]
}

# Read the mode's constraints as before the tree: the port delays then count from the clock edge, which
# changes no clock arrival or slew, and reading them behind the tree takes two minutes a mode.
set ::clock_tree_built 0
set ::env(ROA_CONSTRAINTS) [file normalize [file dirname [dict get $files CLOCK_SDC]]]
read_sdc [dict get $files CLOCK_SDC]
if {[info exists ::env(CLOCK_EXTRA_SDC)] && $::env(CLOCK_EXTRA_SDC) ne ""} {
  puts "clocks: also reading $::env(CLOCK_EXTRA_SDC)"
  read_sdc $::env(CLOCK_EXTRA_SDC)
}
set_propagated_clock [all_clocks]

# Search the arrivals of every corner before reading them at the pins
sta::worst_slack_cmd max
puts "clocks: $mode mode read in [expr {[clock seconds] - $started}] s"

# Pins of one clock's tree, from its port through buffers, inverters and clock gates to the sinks
proc check_clocks::tree_pins {clock} {
  set pins {}
  set port [get_name [get_property [get_clocks $clock] sources]]
  set port_net [[[ord::get_db_block] findBTerm $port] getNet]
  set pending [get_nets [$port_net getName]]
  set visited {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set name [get_full_name $net]
    if {[dict exists $visited $name]} {
      continue
    }
    dict set visited $name 1
    foreach pin [get_pins -of_objects $net] {
      lappend pins $pin
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {[llength $next] && $next ne "NULL" && [sta::is_clock $output]} {
          lappend pending $next
        }
      }
    }
  }
  return $pins
}

# Nominal arrival of the clock's rising edge at a pin in each corner, midway between early and late
proc check_clocks::arrivals {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner name] && $name eq $clock} {
        dict lappend times $corner [expr {[$path arrival] * 1e9}]
      }
    }
    $paths finish
  }
  return [dict map {corner values} $times {
    expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}
  }]
}

proc check_clocks::is_sink {pin} {
  if {![get_property $pin is_register_clock]} {
    return 0
  }
  foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      return 0
    }
  }
  return 1
}

# Measure every clock at every corner
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  if {![dict exists $targets $clock]} {
    check_clocks::judge 0 "$mode $clock has no target"
    continue
  }
  set tree [check_clocks::tree_pins $clock]
  set sinks {}
  set srams {}
  foreach pin $tree {
    if {[check_clocks::is_sink $pin]} {
      lappend sinks $pin
      if {[string match sky130_sram* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend srams $pin
      }
    }
  }
  puts "clocks: $mode $clock: [llength $tree] tree pins, [llength $sinks] sinks of which [llength $srams] SRAM clock pins"

  # Require a port gate of its own ahead of every SRAM clock pin
  set ungated {}
  foreach pin $srams {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set gate [expr {[llength $drivers] == 1 ? [get_property [get_cells -of_objects $drivers] ref_name] : ""}]
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    set clock_loads [lsearch -all -inline -not [lmap load $loads { get_property [get_cells -of_objects $load] ref_name }] *__diode_*]
    if {![string match *__sdlclkp_* $gate] || [llength $clock_loads] != 1} {
      lappend ungated [get_full_name $pin]
    }
  }
  if {[llength $srams]} {
    check_clocks::judge [expr {![llength $ungated]}] \
      "$mode $clock: each of [llength $srams] SRAM clock pins behind a port gate of its own ([llength $ungated] not: [lrange $ungated 0 3])"
  }

  # Require wire on every net of the tree at every corner. A net missing from the parasitics would
  # otherwise be timed as a bare pin load.
  set port [get_name [get_property [get_clocks $clock] sources]]
  set nets [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]]
  foreach pin $tree {
    if {[get_property $pin direction] eq "output"} {
      lappend nets [get_nets -of_objects $pin]
    }
  }
  foreach corner [dict keys $corners] {
    set scene [sta::find_scenes $corner]
    set bare 0
    foreach net $nets {
      incr bare [expr {[$net wire_capacitance $scene max] <= 0.0}]
    }
    check_clocks::judge [expr {$bare == 0}] "$mode $corner $clock: wires on all [llength $nets] nets of the tree ($bare without)"
  }
  if {![llength $sinks]} {
    check_clocks::judge 0 "$mode $clock reaches no sink"
    continue
  }

  # Insertion delay and skew over the register and SRAM clock pins
  set times {}
  set sram_times {}
  set missing 0
  foreach pin $sinks {
    set arrival [check_clocks::arrivals $pin $clock]
    if {[dict size $arrival] != [dict size $corners]} {
      incr missing
      continue
    }
    dict for {corner time} $arrival {
      dict lappend times $corner $time
      if {$pin in $srams} {
        dict lappend sram_times $corner $time
      }
    }
  }
  check_clocks::judge [expr {$missing == 0}] "$mode $clock: arrival found at every sink and corner ($missing without)"
  dict for {corner values} $times {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set skew [expr {$high - $low}]
    set text [format "%s %s %s: insertion min %.3f mean %.3f max %.3f ns" $mode $corner $clock $low $mean $high]
    if {[dict exists $sram_times $corner]} {
      set sram [dict get $sram_times $corner]
      append text [format ", SRAM pins %.3f to %.3f ns" [tcl::mathfunc::min {*}$sram] [tcl::mathfunc::max {*}$sram]]
    }
    puts "clocks: $text"
    set limit [dict get $targets $clock insertion]
    check_clocks::judge [expr {$high <= $limit}] [format "%s %s %s: insertion %.3f ns, at most %.3f" $mode $corner $clock $high $limit]
    set limit [dict get $targets $clock skew]
    check_clocks::judge [expr {$skew <= $limit}] [format "%s %s %s: skew %.3f ns, at most %.3f" $mode $corner $clock $skew $limit]
  }

  # Slew at every pin of the tree, against the constraints' limit on clock paths
  foreach corner [dict keys $corners] {
    set scene [sta::find_scenes $corner]
    set worst 0.0
    set worst_pin ""
    set over 0
    set limit [expr {[dict exists $check_clocks::slew_limits $clock] ? [dict get $check_clocks::slew_limits $clock] : ""}]
    foreach pin $tree {
      set vertex [lindex [$pin vertices] 0]
      foreach edge {rise fall} {
        set slew [$vertex slew_scenes_string $edge $scene max 0 4]
        if {![string is double -strict $slew]} {
          error "check_clocks: no slew at [get_full_name $pin] in $corner: '$slew'"
        }
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
        if {$limit ne "" && $slew > $limit} {
          if {$over < 5} {
            puts [format "clocks: %s %s %s: slew %.3f ns at %s over %.3f" $mode $corner $clock $slew [get_full_name $pin] $limit]
          }
          incr over
        }
      }
    }
    # Slew at the SRAM clock pins behind their gates
    if {[llength $srams]} {
      set sram_worst 0.0
      set sram_worst_pin ""
      foreach pin $srams {
        set slew [[lindex [$pin vertices] 0] slew_scenes_string rise $scene max 0 4]
        if {$slew > $sram_worst} {
          set sram_worst $slew
          set sram_worst_pin [get_full_name $pin]
        }
      }
      set text [format "%s %s %s: SRAM clock pins, worst rising slew %.3f ns at %s" $mode $corner $clock $sram_worst $sram_worst_pin]
      if {$corner eq $sram_slew_corner} {
        set sram_limit [dict get $targets $clock sram_slew]
        check_clocks::judge [expr {$sram_worst <= $sram_limit}] [format "%s, at most %.3f" $text $sram_limit]
      } else {
        puts "clocks: $text"
      }
    }

    set text [format "%s %s %s: worst slew %.3f ns at %s" $mode $corner $clock $worst $worst_pin]
    if {$limit eq ""} {
      puts "clocks: $text, no limit on clock paths in the constraints"
    } else {
      check_clocks::judge [expr {$over == 0}] [format "%s, %d pin edges over the limit of %.3f ns" $text $over $limit]
    }
  }
}

puts "clocks: $mode mode took [expr {[clock seconds] - $started}] s"
puts "$check_clocks::passed passed, $check_clocks::failed failed"
if {$check_clocks::failed || !$check_clocks::passed} {
  exit 1
}
