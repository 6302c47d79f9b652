# Setup uncertainty of the core clock raised from 0.30 to 0.40 ns
# check: timing_wns
# expect: core_clk setup
# input: sdc
s/^set_clock_uncertainty -setup 0\.300000 core_clk$/set_clock_uncertainty -setup 0.400000 core_clk/
