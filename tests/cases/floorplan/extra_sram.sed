# Ninth SRAM added beside bank 0, which raises the starting utilization
# expect: utilization
s/^( *- )(g_bank\\\[0\\\]\.u_bank\.u_sram\.u_macro)( \S+ \+ FIXED \( [0-9]+ [0-9]+ \) N ;)$/\1\2\3\n\1spare_sram\3/
