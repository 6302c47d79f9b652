# Timing summary by path group

proc report_slack_table {report} {
  set out [open $report w]
  puts $out [format "%-6s %-7s %-16s %9s %9s %10s %8s" check corner group endpoints WNS TNS failing]
  foreach {check delay} {setup max hold min} {
    foreach corner {slow fast} {
      set endpoints $report.$check.$corner
      report_checks -path_delay $delay -corner $corner -format end -group_path_count 1000000 > $endpoints

      # Collect the slack of each endpoint under its group
      set stream [open $endpoints]
      set group ""
      set slacks {}
      while {[gets $stream line] >= 0} {
        if {[regexp {group (.+)$} $line -> group]} {
          dict set slacks $group {}
        } elseif {$group ne "" && [regexp {(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
          dict lappend slacks $group $slack
        }
      }
      close $stream
      file delete $endpoints

      dict for {group values} $slacks {
        if {![llength $values]} {
          continue
        }
        set total 0.0
        set failing 0
        foreach value $values {
          if {$value < 0} {
            set total [expr {$total + $value}]
            incr failing
          }
        }
        puts $out [format "%-6s %-7s %-16s %9d %9.3f %10.3f %8d" $check $corner $group [llength $values] \
          [tcl::mathfunc::min {*}$values] $total $failing]
      }
    }
  }
  close $out
  puts [exec cat $report]
}

proc check_constraints_behind_tree {report} {
  # Fail on any gap that check_setup finds, except unread input ports: behind the tree their delay
  # counts from a register pin, and the timer then lists a port without loads as an unconstrained endpoint.
  check_setup -verbose > $report
  set block [ord::get_db_block]
  set gaps {}
  set stream [open $report]
  set lines [split [read $stream] "\n"]
  close $stream
  source $::env(ROA_ROOT)/flow/checks.tcl
  foreach line [drop_spare_clocks $lines] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning: There are * unconstrained endpoints." $line]} {
      continue
    }
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && [llength [[$bterm getNet] getITerms]] == 0} {
      continue
    }
    lappend gaps $line
  }
  if {[llength $gaps]} {
    puts [join [lrange $gaps 0 40] "\n"]
    error "constraints have gaps, see $report"
  }
  puts "constraints: check_setup clean but for unread input ports"
}

proc repair_held_nets {} {
  # Repair the nets of the test controls with their case analysis lifted. The timer computes no slew on a
  # net that is held constant, so repair leaves its long wires alone, while sign-off still reads them.
  set held [get_ports {scan_en test_mode}]
  unset_case_analysis $held
  repair_design -slew_margin 40 -cap_margin 15
  set_case_analysis 0 $held
}

proc buffer_bare_ports {} {
  # Put a buffer between each input port and its logic where repair has taken the port's own buffer out,
  # and keep it there.
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
      continue
    }
    set logic 0
    foreach load [$net getITerms] {
      set master [[$load getInst] getMaster]
      if {![regexp {__(buf|clkbuf|inv|clkinv|dlygate|clkdlybuf|dlymetal)\w*_\d+$} [$master getName]]} {
        incr logic
      }
    }
    if {!$logic} {
      continue
    }
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets [$net getName]] \
      -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
    puts "port buffer: [$bterm getName] met $logic logic pins"
    incr added
  }
  puts "port buffers: $added added"
}

proc set_route_capacity {} {
  # Hold back global-route capacity by layer, most where the cells' pins crowd the lower layers. The
  # placer must not see these figures, or it spreads the cells out of the rows beside the macros, so the
  # global route and the ECO set them.
  set_global_routing_layer_adjustment met1 0.45
  set_global_routing_layer_adjustment met2 0.35
  set_global_routing_layer_adjustment met3 0.1
  set_global_routing_layer_adjustment met4 0.1
}

proc read_kit_parasitics {prefix} {
  # Extract with the kit's rules and cut resistances, as sign-off does: the slow corner on the maximum
  # rules and the fast one on the minimum rules, one file each.
  foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
  foreach {corner model} {slow max fast min} {
    extract_parasitics -ext_model_file $rules.$model.calibre
    write_spef $prefix.$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $prefix.$corner.spef
  }
}

proc time_all_modes {} {
  # Time the shift and capture modes beside the functional one, at both corners, so that repair keeps
  # every mode. The functional constraints are read again under their own mode name, because the first
  # mode named takes the place of the session's default one and drops what it held. Capture times the
  # reset ports' recovery and removal through the synchronizer bypass, which the functional mode leaves
  # to the synchronizers.
  set ::clock_tree_built 1
  set constraints [file dirname $::env(ROA_SDC)]
  read_sdc -mode func $::env(ROA_SDC)
  set_propagated_clock [all_clocks]
  foreach mode {shift capture} {
    read_sdc -mode $mode [file join $constraints roa_$mode.sdc]
    set_propagated_clock [all_clocks]
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
  }
  set_mode func
  puts "modes: func, shift and capture timed at the slow and fast corners"
}
