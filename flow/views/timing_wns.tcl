# Worst slack per clock of one mode and corner

read_liberty $::env(VIEWS_CELL_LIB)
read_liberty $::env(VIEWS_SRAM_LIB)
read_verilog $::env(VIEWS_NETLIST)
link_design roa
read_spef $::env(VIEWS_SPEF)

# Read the constraints: the committed ones with the helpers that they source, or a standalone file alone
if {$::env(VIEWS_CONSTRAINTS) eq "original"} {
  set ::clock_tree_built 1
  source $::env(VIEWS_SDC)
} else {
  read_sdc $::env(VIEWS_SDC)
}
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Take the worst path to every endpoint, late and early
set slacks {}
foreach delay {max min} {
  foreach end [sta::find_timing_paths -path_delay $delay -group_path_count 100000000 \
      -endpoint_path_count 1] {
    if {[$end is_unconstrained]} {
      continue
    }
    set clock [$end target_clk]
    set name [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
    dict lappend slacks [list $name [expr {$delay eq "max" ? "setup" : "hold"}]] [$end slack]
  }
}

# Write the count, worst and total negative slack of each clock
set out [open $::env(VIEWS_WNS) w]
puts $out "clock\tcheck\tendpoints\twns_ns\ttns_ns"
foreach key [lsort [dict keys $slacks]] {
  set values [dict get $slacks $key]
  set total 0.0
  foreach value $values {
    if {$value < 0} {
      set total [expr {$total + $value}]
    }
  }
  set line [format "%s\t%s\t%d\t%.6f\t%.6f" {*}$key [llength $values] \
    [sta::time_sta_ui [tcl::mathfunc::min {*}$values]] [sta::time_sta_ui $total]]
  puts $out $line
  puts "worst slack: $line"
}
close $out

# Write the early and late clock arrival at each register that a port budget counts from
if {[info exists ::env(VIEWS_REFERENCES)]} {
  set stream [open $::env(VIEWS_SDC)]
  set pins [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]+\}\]} [read $stream]]]
  close $stream
  set out [open $::env(VIEWS_REFERENCES) w]
  puts $out "pin\tclock\tearly_ns\tlate_ns"
  foreach option $pins {
    regexp {\{([^\}]+)\}} $option -> pin
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set times {}
    foreach side {min max} {
      set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
      lappend times [format %.4f [sta::time_sta_ui [$path arrival]]]
    }
    puts $out [join [list $pin [get_name [lindex [get_property [get_pins $pin] clocks] 0]] {*}$times] \t]
  }
  close $out
  puts "references: [llength $pins] registers in $::env(VIEWS_REFERENCES)"
}

# Write the worst setup and hold slack at each port that has a budget
if {[info exists ::env(VIEWS_PORT_SLACK)]} {
  set stream [open $::env(VIEWS_SDC)]
  set text [read $stream]
  close $stream
  set ports {}
  foreach {line direction name} [regexp -all -inline -line -- \
      {^set_(input|output)_delay .*\[get_ports \{([^\}]+)\}\]$} $text] {
    dict set ports $name $direction
  }
  set out [open $::env(VIEWS_PORT_SLACK) w]
  puts $out "port\tcheck\tslack_ns"
  dict for {name direction} $ports {
    foreach {delay check} {max setup min hold} {
      set where [expr {$direction eq "input" ? "-from" : "-to"}]
      set slack ""
      foreach end [sta::find_timing_paths $where [get_ports $name] -path_delay $delay \
          -group_path_count 100000000 -endpoint_path_count 1] {
        if {![$end is_unconstrained] && ($slack eq "" || [$end slack] < $slack)} {
          set slack [$end slack]
        }
      }
      puts $out [format "%s\t%s\t%s" $name $check [expr {$slack eq "" ? "none" : \
        [format %.4f [sta::time_sta_ui $slack]]}]]
    }
  }
  close $out
  puts "port slack: [dict size $ports] ports in $::env(VIEWS_PORT_SLACK)"
}
