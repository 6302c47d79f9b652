# Timing repair behind the clock tree

# Read the constraints of every mode again, so that the port budgets count from the built tree's mean arrival
source $::env(ROA_ROOT)/flow/timing.tcl
time_all_modes

# Put a diode beside each SRAM clock pin. Antenna repair leaves clock nets alone, and a leaf that reaches
# a clock pin on met4 broke the side-area ratio in one revision.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set diodes 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set cell [odb::dbInst_create $block $diode "clock_diode_${diodes}"]
    [$cell findITerm DIODE] connect $net
    set box [$iterm getBBox]
    $cell setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $cell setPlacementStatus PLACED
    incr diodes
  }
}
set_dont_touch [get_cells clock_diode_*]
puts "clock diodes: $diodes at SRAM clock pins"

# Size the SRAM port gates on the built tree's edges. The aim leaves room for the routed clock wires, which
# read up to 1.6 times the estimated load.
source $::env(ROA_ROOT)/flow/sram_gates.tcl
size_sram_gates 0.15

# Repair setup and hold at both corners, then legalize
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# Report the tree and the slack by group
check_constraints_behind_tree $::env(REPORTS_DIR)/4_check_setup.rpt
report_clock_skew -digits 3 > $::env(REPORTS_DIR)/4_clock_skew.rpt
report_slack_table $::env(REPORTS_DIR)/4_cts_timing.rpt

write_def $::env(RESULTS_DIR)/4_cts.def
