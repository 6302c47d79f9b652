# Timing model in a one-instance top against the port budgets

read_liberty $::env(VIEWS_CELL_LIB)
read_liberty $::env(VIEWS_MODEL)
read_verilog $::env(VIEWS_TOP)
link_design roa_top

# Split the standalone constraints into whole commands
set stream [open $::env(VIEWS_SDC)]
set commands {}
set command ""
while {[gets $stream line] >= 0} {
  append command $line "\n"
  if {[info complete $command] && ![string match {*\\} $line]} {
    lappend commands [string trim $command]
    set command ""
  }
}
close $stream

# Read the clock arrival at the registers that the budgets count from
set references {}
set stream [open $::env(VIEWS_REFERENCES)]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [split $line \t] pin clock early late
  dict set references $pin [list $early $late]
}
close $stream

# Record the port budgets as the block's file gives them
set budgets [interp create -safe]
foreach kind {clocks pins ports} {
  $budgets eval [list proc get_$kind {name} {return $name}]
}
$budgets eval {
  set found {}
  proc set_input_delay {args} { lappend ::found [list input $args] }
  proc set_output_delay {args} { lappend ::found [list output $args] }
}

# Take the clocks, drivers, loads, case analysis, global derates and the exceptions that name ports
# alone; the model holds the rest
set kept [open $::env(VIEWS_WORK_SDC) w]
foreach command $commands {
  set name [lindex [split $command] 0]
  if {$name in {set_input_delay set_output_delay}} {
    $budgets eval $command
    continue
  }
  set inner [regexp {get_(pins|cells|nets|lib_cells)} $command]
  switch -- $name {
    create_clock - set_propagated_clock - set_clock_uncertainty - set_driving_cell - set_load - set_case_analysis {
      puts $kept $command
    }
    set_timing_derate - set_max_delay - set_false_path {
      if {!$inner} {
        puts $kept $command
      }
    }
  }
}
close $kept
read_sdc $::env(VIEWS_WORK_SDC)
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Apply each budget at the top's clock port. The block's clock tree lies inside the model, so a delay that
# counted from a reference register counts from that register's clock arrival in the flat block, late in
# setup and early in hold, as the timer takes a reference pin. An input delay adds it and an output delay
# takes it off.
set budgeted {}
foreach entry [$budgets eval {set found}] {
  lassign $entry direction arguments
  set value [lindex $arguments 0]
  set ports [lindex $arguments end]
  set clock [lindex $arguments [expr {[lsearch $arguments -clock] + 1}]]
  set reference [expr {[lsearch $arguments -reference_pin] >= 0 ? \
    [lindex $arguments [expr {[lsearch $arguments -reference_pin] + 1}]] : ""}]
  foreach side {max min} {
    if {[lsearch $arguments -[expr {$side eq "max" ? "min" : "max"}]] >= 0} {
      continue
    }
    set shift 0.0
    if {$reference ne ""} {
      if {![dict exists $references $reference]} {
        error "no clock arrival for the reference $reference"
      }
      lassign [dict get $references $reference] early late
      set shift [expr {$side eq "max" ? $late : $early}]
      if {$direction eq "output"} {
        set shift [expr {-$shift}]
      }
    }
    set_${direction}_delay -$side -add_delay -clock $clock [expr {$value + $shift}] [get_ports $ports]
  }
  foreach port $ports {
    dict set budgeted $port $direction
  }
}
interp delete $budgets

# Write the worst setup and hold slack at each budgeted port
set out [open $::env(VIEWS_TOP_SLACK) w]
puts $out "port\tcheck\tslack_ns"
dict for {port direction} $budgeted {
  foreach {delay check} {max setup min hold} {
    set where [expr {$direction eq "input" ? "-from" : "-to"}]
    set slack ""
    foreach end [sta::find_timing_paths $where [get_ports $port] -path_delay $delay -group_path_count 100000000 \
        -endpoint_path_count 1] {
      if {[$end is_unconstrained]} {
        continue
      }
      set value [sta::time_sta_ui [$end slack]]
      if {$slack eq "" || $value < $slack} {
        set slack $value
      }
    }
    puts $out [format "%s\t%s\t%s" $port $check [expr {$slack eq "" ? "none" : [format %.4f $slack]}]]
  }
}
close $out
puts "top: [dict size $budgeted] budgeted ports timed, slack in $::env(VIEWS_TOP_SLACK)"
