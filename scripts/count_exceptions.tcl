# Endpoints under each timing exception

namespace eval count_exceptions {
  variable calls {}
  variable path_commands {set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups}
  variable held_commands {set_case_analysis set_disable_timing}
}

proc count_exceptions::setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "count_exceptions: $name is not set"
  }
  return $default
}

proc count_exceptions::existing {name} {
  set file [setting $name]
  if {![file exists $file]} {
    error "count_exceptions: $name names $file, which does not exist"
  }
  return [file normalize $file]
}

# File, line and text of the constraint that made the current call
proc count_exceptions::site {} {
  for {set level [expr {[info frame] - 2}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict exists $frame file] && [dict exists $frame line]} {
      set text [regsub -all {\s+} [string trim [dict get $frame cmd]] " "]
      return [list [file tail [dict get $frame file]] [dict get $frame line] $text]
    }
  }
  error "count_exceptions: no file and line for a constraint"
}

# Record every exception while the constraints are read, and hold the path exceptions back
foreach command [concat $count_exceptions::path_commands $count_exceptions::held_commands] {
  rename $command count_exceptions::real_$command
  proc $command {args} [format {
    set command %s
    lappend count_exceptions::calls [list $command [count_exceptions::site] $args]
    if {$command in $count_exceptions::held_commands} {
      uplevel 1 [list count_exceptions::real_$command {*}$args]
    }
  } $command]
}

# Path filters of one exception: its -from, -through and -to objects, or each pair of its clock groups
proc count_exceptions::filters {command arguments} {
  set filter {}
  set groups {}
  for {set at 0} {$at < [llength $arguments]} {incr at} {
    set word [lindex $arguments $at]
    if {[regexp {^-(rise_|fall_)?(from|through|to)$} $word]} {
      lappend filter $word [lindex $arguments [incr at]]
    } elseif {$word eq "-group"} {
      lappend groups [lindex $arguments [incr at]]
    } elseif {$word in {-comment -name}} {
      incr at
    } elseif {[regexp {^-(setup|hold|rise|fall|start|end|ignore_clock_latency|reset_path|asynchronous|logically_exclusive|physically_exclusive|allow_paths)$} $word]} {
      continue
    } elseif {![string is double -strict $word]} {
      error "count_exceptions: $command has an argument that is not understood: $word"
    }
  }
  if {$command ne "set_clock_groups"} {
    return [list $filter]
  }
  set filters {}
  foreach one $groups {
    foreach other $groups {
      if {$one ne $other} {
        lappend filters [list -from [get_clocks $one] -to [get_clocks $other]]
      }
    }
  }
  return $filters
}

# Endpoint pins of the paths that one exception's filters select
proc count_exceptions::endpoints {command arguments} {
  set pins {}
  foreach filter [filters $command $arguments] {
    foreach end [find_timing_paths -path_delay min_max -group_path_count 100000000 -endpoint_path_count 1 {*}$filter] {
      dict set pins [get_full_name [$end pin]] 1
    }
  }
  return [dict keys $pins]
}

# Register groups of a list of pin names, with bus and generate indices folded
proc count_exceptions::groups {names} {
  set counts {}
  foreach name $names {
    dict incr counts [regsub -all {\[[0-9]+\]} [regsub {\$_[A-Z0-9_]+_} $name ""] {[*]}]
  }
  return [lsort -stride 2 -index 0 $counts]
}

set started [clock seconds]
set design [count_exceptions::existing EXCEPTIONS_DESIGN]
set sdc [count_exceptions::existing EXCEPTIONS_SDC]
set mode [regsub {^roa_} [file rootname [file tail $sdc]] ""]
set report [count_exceptions::setting EXCEPTIONS_REPORT]
set detail [count_exceptions::setting EXCEPTIONS_DETAIL 0]

# Read the cells of one corner and the routed design
foreach library [count_exceptions::setting EXCEPTIONS_LIBS] {
  if {![file exists $library]} {
    error "count_exceptions: library $library does not exist"
  }
  read_liberty $library
}
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  foreach lef [count_exceptions::setting EXCEPTIONS_LEFS] {
    read_lef $lef
  }
  read_def $design
}
if {[info exists ::env(EXCEPTIONS_SPEF)] && $::env(EXCEPTIONS_SPEF) ne ""} {
  read_spef [count_exceptions::existing EXCEPTIONS_SPEF]
}
puts "exceptions: $mode: design read in [expr {[clock seconds] - $started}] s"

# Read the mode's constraints with the port budgets taken at the clock edges, which moves no endpoint
set ::clock_tree_built 0
if {![info exists ::env(ROA_CONSTRAINTS)]} {
  set ::env(ROA_CONSTRAINTS) [file dirname $sdc]
}
source $sdc
puts "exceptions: $mode: [llength $count_exceptions::calls] exceptions read from [file tail $sdc]"
if {![llength $count_exceptions::calls]} {
  error "count_exceptions: $sdc sets no exception"
}

# Apply the delay bounds first, because they also time paths that would otherwise have no clock
foreach call $count_exceptions::calls {
  lassign $call command site arguments
  if {$command in {set_max_delay set_min_delay}} {
    count_exceptions::real_$command {*}$arguments
  }
}

# Count the endpoints of each exception
file mkdir [file dirname $report]
set out [open $report w]
puts $out [join {mode file line command endpoints text} \t]
set total 0
set distinct {}
foreach call $count_exceptions::calls {
  lassign $call command site arguments
  lassign $site file line text
  if {$command in $count_exceptions::path_commands} {
    set names [count_exceptions::endpoints $command $arguments]
    set count [llength $names]
    incr total $count
    foreach name $names {
      dict set distinct $name 1
    }
  } elseif {$command eq "set_case_analysis"} {
    set held [lindex $arguments end]
    unset_case_analysis $held
    set names [lsort -unique [lmap pin [get_fanout -from $held -flat -endpoints_only] { get_full_name $pin }]]
    count_exceptions::real_set_case_analysis {*}$arguments
    set count [llength $names]
  } else {
    set names {}
    set count [llength [lindex $arguments end]]
  }
  puts $out [join [list $mode $file $line $command $count $text] \t]
  puts "exceptions: $mode: $file:$line $command covers $count endpoints"
  if {$detail} {
    foreach {group number} [count_exceptions::groups $names] {
      puts "exceptions:     $number $group"
    }
  }
}
close $out

# Count the timed endpoints with every exception in place
foreach call $count_exceptions::calls {
  lassign $call command site arguments
  if {$command in $count_exceptions::path_commands && $command ni {set_max_delay set_min_delay}} {
    count_exceptions::real_$command {*}$arguments
  }
}
set timed {}
foreach end [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1] {
  dict set timed [get_full_name [$end pin]] 1
}
set endpoints [dict size $timed]
puts "exceptions: $mode: $total endpoints under path exceptions, counted once for each exception, of $endpoints timed endpoints"
puts "exceptions: $mode: [dict size $distinct] distinct endpoints under path exceptions"
puts "exceptions: $mode: took [expr {[clock seconds] - $started}] s, table in $report"
