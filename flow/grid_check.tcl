# Supply check after the grid

# Check both supplies, every macro ring included
source $::env(ROA_ROOT)/flow/checks.tcl
check_supplies

# Write the floorplan for the floorplan check and sign-off
write_def $::env(RESULTS_DIR)/2_floorplan.def
