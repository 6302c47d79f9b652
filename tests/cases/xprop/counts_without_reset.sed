# Event counters left out of the core reset
# file: rtl/roa_regs.sv
# expect: line after test_mode under reset
s/count_q <= '0;/count_q <= count_q;/
