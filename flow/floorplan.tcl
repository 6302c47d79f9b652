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

# Fence the raster reader into the east region below the notch, beside its AXI4-Stream pins. Left free,
# the placer pulls it to the middle of the array's east side, between the two read channels, and
# its registers and the read-data merge fill the middle write channel under the east column.
set reader_box [list [expr {$::env(ROA_NOTCH_X) - $::env(ROA_MARGIN_X)}] $::env(ROA_MARGIN_Y) \
  [expr {$::env(ROA_DIE_WIDTH) - $::env(ROA_MARGIN_X)}] [expr {$::env(ROA_NOTCH_Y) - $::env(ROA_MARGIN_Y)}]]
set region [odb::dbRegion_create $block reader]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}[lmap value $reader_box {expr {round($value * $dbu)}}]
set group [odb::dbGroup_create $region reader]
set members 0
foreach inst [$block getInsts] {
  if {[string match u_reader.* [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
if {$members == 0} {
  error "no instance of the raster reader found"
}
puts "reader region: $members instances in ($reader_box) um"

# Keep the global placer out of the column gap, which the buses between the columns and the read
# channels must cross. Cells that spill there from the full west strip turn it into a vertical
# bottleneck. Legalization may still use it.
lassign $::env(ROA_MACRO_X) column_west column_east
set rows $::env(ROA_MACRO_Y)
set gap_box [list [expr {$column_west + 683.1}] [lindex $rows 0] $column_east [expr {[lindex $rows end] + 416.54}]]
set gap_blockage [odb::dbBlockage_create $block {*}[lmap value $gap_box {expr {round($value * $dbu)}}]]
$gap_blockage setSoft
