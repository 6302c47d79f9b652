# AXI4-Stream output budget raised from 6.7 to 12 ns
# check: timing_budgets
# expect: setup
# input: sdc
s/^set_output_delay 6\.700000 /set_output_delay 12.000000 /
