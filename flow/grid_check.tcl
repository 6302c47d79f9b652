# Supply check after the grid

source $::env(ROA_ROOT)/flow/checks.tcl
check_supplies
