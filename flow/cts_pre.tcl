# Clock tree setup

# Pad tie cells, which break npc.2 next to some cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Buffer scan enable and test mode, whose nets repair leaves alone under case analysis
source $::env(ROA_ROOT)/flow/timing.tcl
estimate_parasitics -placement
repair_held_nets
