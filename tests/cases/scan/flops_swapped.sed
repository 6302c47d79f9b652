# Two register-port flops of chain 9 trade names, so the chain no longer runs in the stitched order
# expect: trace
s/^\( *sky130_fd_sc_hd__s[a-z0-9_]* \)\\u_reg_port\.reg_rdata_q\[9\]\$_DFFE_PP_ /\1\\swapped /
s/^\( *sky130_fd_sc_hd__s[a-z0-9_]* \)\\u_reg_port\.reg_rdata_q\[11\]\$_DFFE_PP_ /\1\\u_reg_port.reg_rdata_q[9]$_DFFE_PP_ /
s/^\( *sky130_fd_sc_hd__s[a-z0-9_]* \)\\swapped /\1\\u_reg_port.reg_rdata_q[11]$_DFFE_PP_ /
