# Scan input of one register-port flop tied low, which cuts chain 9 before that flop
# expect: trace shift
/^ *sky130_fd_sc_hd__s[a-z0-9_]* \\u_reg_port\.reg_rdata_q\[8\]\$_DFFE_PP_ /,/;/ s/\.SCD([^)]*)/.SCD(1'b0)/
