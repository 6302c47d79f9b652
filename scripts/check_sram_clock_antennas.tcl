# Antenna ratios at the SRAM clock pins

# Reads a routed DEF and checks every net into an SRAM clock pin with the open antenna checker, the one that
# sign-off runs. Prints each pin's worst ratio and fails on any violation.
set platform $::env(FLOW_HOME)/platforms/sky130hd/lef
foreach name {ANTENNA_DEF SRAM_LEF ANTENNA_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "antennas: $name is not set"
  }
}
read_lef $platform/sky130_fd_sc_hd.tlef
read_lef $platform/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_def $::env(ANTENNA_DEF)

# Find the nets into the SRAM clock pins
set block [ord::get_db_block]
set nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [[$iterm getNet] getName]
    if {$net ni $nets} {
      lappend nets $net
    }
  }
}
if {![llength $nets]} {
  error "antennas: no net reaches an SRAM clock pin"
}

# Check each net and keep the report
set violations 0
file delete $::env(ANTENNA_REPORT)
foreach net $nets {
  set report $::env(ANTENNA_REPORT).net
  check_antennas -net $net -verbose -report_file $report
  set stream [open $report]
  set text [read $stream]
  close $stream
  set out [open $::env(ANTENNA_REPORT) a]
  puts $out $text
  close $out
  incr violations [regexp -all {VIOLATED} $text]
}
file delete $::env(ANTENNA_REPORT).net

# Print the worst side-area ratio of each pin against its required ratio
set stream [open $::env(ANTENNA_REPORT)]
set pin ""
set pins 0
set pending ""
while {[gets $stream line] >= 0} {
  if {[regexp {Pin:\s+(\S+)} $line -> name]} {
    if {$pin ne ""} {
      puts [format "antennas: %-45s side ratio %8.2f, required %8.2f" $pin $worst $required]
    }
    set pin [string map {\\ {}} $name]
    set worst 0.0
    set required 0.0
    set pending ""
    incr pins
  } elseif {[regexp {Partial area ratio:\s+([0-9.]+)} $line -> value]} {
    set pending $value
  } elseif {$pending ne "" && [regexp {Required ratio:\s+([0-9.]+) \(Side area\)} $line -> limit]} {
    if {$pending > $worst} {
      set worst $pending
      set required $limit
    }
    set pending ""
  } elseif {[regexp {Required ratio:} $line]} {
    set pending ""
  }
}
close $stream
if {$pin ne ""} {
  puts [format "antennas: %-45s side ratio %8.2f, required %8.2f" $pin $worst $required]
}
puts "antennas: [llength $nets] nets, $pins pins, $violations violations"
if {$violations} {
  error "antennas: $violations violations at SRAM clock pins, see $::env(ANTENNA_REPORT)"
}
