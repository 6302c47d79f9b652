# Reference register of the first port budget renamed to one that the netlist lacks
# check: timing_wns
# expect: run
# input: sdc
0,/-reference_pin \[get_pins \{[^}]*\}\]/s//-reference_pin [get_pins {u_missing.q_reg\/CLK}]/
