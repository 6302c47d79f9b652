# Floorplan additions

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Keep the notch free of cells and wires
set die [$block getDieArea]
set notch [list [expr {round($::env(ROA_NOTCH_X) * $dbu)}] [expr {round($::env(ROA_NOTCH_Y) * $dbu)}] \
  [$die xMax] [$die yMax]]
odb::dbBlockage_create $block {*}$notch
foreach layer_name {met1 met2 met3 met4 met5} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$notch
}

# Stop on gaps in the constraints
source $::env(ROA_ROOT)/flow/checks.tcl
check_constraints $::env(REPORTS_DIR)/2_1_check_setup.rpt
