# Lower halves of the event counters left out of the core reset
# file: rtl/roa_regs.sv
# expect: line after test_mode under reset
s/count_low_q\[n\] <= '0;/count_low_q[n] <= count_low_q[n];/
