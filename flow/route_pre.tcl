# Global route setup

# Pad tie cells, which break npc.2 next to some cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Hold back capacity by layer, most where the cells' pins crowd the lower layers. The placer must not
# see these figures, or it spreads the cells out of the rows beside the macros.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# Keep 15% of the slew and capacitance limits in hand in the repair on global-route parasitics. Sign-off
# extracts with the kit's rules, which read about a tenth more wire load than the router's extraction.
set ::env(SLEW_MARGIN) 15
set ::env(CAP_MARGIN) 15
