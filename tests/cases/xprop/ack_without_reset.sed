# Register-side acknowledge flop left out of the register reset
# file: rtl/roa_reg_port.sv
# expect: reg_ack
/if (!reg_rst_n) begin/,/end else/ { /reg_ack_q <= 1'b0;/d }
