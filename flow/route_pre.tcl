# Global route setup

# Pad tie cells, which break npc.2 next to some cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Buffer the input ports whose own buffer repair has taken out
source $::env(ROA_ROOT)/flow/timing.tcl
buffer_bare_ports
detailed_placement

# Keep the SRAM clock nets off met4, where the router has its own command for it
if {[info exists ::env(ROA_SRAM_CLOCK_LAYERS_TCL)]} {
  source $::env(ROA_SRAM_CLOCK_LAYERS_TCL)
}

# Hold back capacity by layer (timing.tcl); the placer must not see these figures
set_route_capacity

# Keep 40% of the slew limit and 15% of the load limits in hand in the repair on global-route parasitics.
# Sign-off extracts with the kit's rules after detailed routing, and read 1.27 times the slew that the
# router's extraction gave on a long net that detoured through a channel.
set ::env(SLEW_MARGIN) 40
set ::env(CAP_MARGIN) 15
