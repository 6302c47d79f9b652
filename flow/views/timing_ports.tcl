# Port timing of the flat block or of its timing model

# Read the flat block with its parasitics, or a top that holds the model alone
if {$::env(VIEWS_DESIGN) eq "flat"} {
  read_liberty $::env(VIEWS_CELL_LIB)
  read_liberty $::env(VIEWS_SRAM_LIB)
  read_verilog $::env(VIEWS_NETLIST)
  link_design roa
  read_spef $::env(VIEWS_SPEF)
} else {
  read_liberty $::env(VIEWS_MODEL)
  read_verilog $::env(VIEWS_TOP)
  link_design roa_top
}

# Split the constraints into whole commands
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

# Keep what the model was written with, less the port budgets. The model's setup and hold arcs hold the
# block's exceptions and derates, but its clock-to-output arcs are written without derates, like a
# cell's. The top therefore takes the global derates along with the clocks, loads and case analysis.
set top_commands {create_clock set_propagated_clock set_load set_case_analysis}
set kept [open $::env(VIEWS_WORK_SDC) w]
foreach command $commands {
  set name [lindex [split $command] 0]
  if {$name in {set_input_delay set_output_delay set_driving_cell}} {
    continue
  }
  set global_derate [expr {$name eq "set_timing_derate" && [string first {[} $command] < 0}]
  if {$::env(VIEWS_DESIGN) ne "flat" && $name ni $top_commands && !$global_derate} {
    continue
  }
  puts $kept $command
}
close $kept
read_sdc $::env(VIEWS_WORK_SDC)
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Launch every data input at time 0 without a clock, as the model's arcs count from the pin
sta::set_use_default_arrival_clock 1
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni $clock_ports && [sta::pin_sim_logic_value [sta::get_port_pin $port]] ni {0 1}} {
    lappend inputs $port
  }
}
set_input_delay 0.0 $inputs

set out [open $::env(VIEWS_PORTS) w]
puts $out "port\tclock\tcheck\tvalue_ns"

# Setup and hold at each input against each capturing clock
foreach port $inputs {
  set worst {}
  foreach end [sta::find_timing_paths -from $port -path_delay min_max -group_path_count 100000000 \
      -endpoint_path_count 1] {
    if {[$end is_unconstrained] || [$end target_clk] eq "NULL"} {
      continue
    }
    set arrival [$end data_arrival_time]
    set latency [$end target_clk_delay]
    set margin [$end margin]
    if {[$end min_max] eq "max"} {
      set key setup
      set value [expr {$arrival - $latency + $margin}]
    } else {
      set key hold
      set value [expr {$latency - $arrival + $margin}]
    }
    set key [list [get_name [$end target_clk]] $key]
    if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
      dict set worst $key $value
    }
  }
  dict for {key value} $worst {
    puts $out [format "%s\t%s\t%s\t%.4f" [get_full_name $port] {*}$key [sta::time_sta_ui $value]]
  }
}

# Latest and earliest clock to output at each output, one launching clock at a time
foreach clock [all_clocks] {
  set_output_delay 0.0 -clock $clock [all_outputs]
  foreach delay {max min} {
    foreach end [sta::find_timing_paths -from $clock -to [all_outputs] -path_delay $delay \
        -group_path_count 100000000 -endpoint_path_count 1] {
      if {[$end is_unconstrained]} {
        continue
      }
      set check [expr {$delay eq "max" ? "clock_to_output_max" : "clock_to_output_min"}]
      puts $out [format "%s\t%s\t%s\t%.4f" [get_full_name [$end pin]] [get_name $clock] $check \
        [sta::time_sta_ui [$end data_arrival_time]]]
    }
  }
  unset_output_delay -clock $clock [all_outputs]
}
close $out
puts "port timing: [llength $inputs] inputs and [llength [all_outputs]] outputs of the $::env(VIEWS_DESIGN)\
  design in $::env(VIEWS_PORTS)"
