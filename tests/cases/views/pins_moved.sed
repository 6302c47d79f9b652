# Link data bit 7 given 10 um higher than in the abstract
# check: pins
# expect: lef
s/^(link_data\[7\],input,met3,west,0\.4,)[0-9.]+,/\1107.58,/
