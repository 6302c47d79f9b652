# Bank 2 SRAM in row 1 turned to R0
# expect: macros
s/^( *- g_bank\\\[2\\\]\.u_bank\.u_sram\.u_macro \S+ \+ FIXED \( [0-9]+ [0-9]+ \)) FS/\1 N/
