# Placement results

source $::env(ROA_ROOT)/flow/checks.tcl
check_placement -verbose
check_constraints $::env(REPORTS_DIR)/3_5_check_setup.rpt

# List every setup endpoint at the slow corner by path group
estimate_parasitics -placement
set endpoints $::env(REPORTS_DIR)/3_5_place_endpoints.rpt
report_checks -path_delay max -corner slow -format end -group_path_count 1000000 > $endpoints

# Sum worst and total negative slack by clock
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
set report $::env(REPORTS_DIR)/3_5_place_timing.rpt
set out [open $report w]
puts $out [format "%-16s %9s %9s %10s %10s" group endpoints WNS TNS failing]
dict for {group values} $slacks {
  set worst [tcl::mathfunc::min {*}$values]
  set total 0.0
  set failing 0
  foreach value $values {
    if {$value < 0} {
      set total [expr {$total + $value}]
      incr failing
    }
  }
  puts $out [format "%-16s %9d %9.3f %10.3f %10d" $group [llength $values] $worst $total $failing]
}
puts $out ""
close $out
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 >> $report
puts "timing at the slow corner: $report"

write_def $::env(RESULTS_DIR)/3_place.def
