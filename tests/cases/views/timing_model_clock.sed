# Checks of one link input moved to the register clock
# check: timing_ports
# expect: arcs
# input: model
/^    pin\("link_data\[1\]"\) \{/,/^    \}/s/related_pin : "link_clk";/related_pin : "reg_clk";/
