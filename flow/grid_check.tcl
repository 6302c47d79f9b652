# Supply check after the grid

source $::env(ROA_ROOT)/flow/checks.tcl
check_supplies

write_def $::env(RESULTS_DIR)/2_floorplan.def
