# Port budgets that call for the sign-off helper again
# check: timing_wns
# expect: standalone
# input: sdc
1i source /opt/signoff/sdc.tcl
