# Clock slew held to 0.1 ns on every clock path, under what the trees give at the slow corner
# expect: slew
set_max_transition 0.10 -clock_path [all_clocks]
