# Detailed placement setup

# Pad tie cells, which break npc.2 next to some cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Lay the spare cells before legalization
source $::env(ROA_ROOT)/flow/spares.tcl
