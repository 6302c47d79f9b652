# Revision A's first two register address bits swapped along the north edge
# check: pins
# revision: b
# input: reference
# expect: revisions
s/^reg_addr\[0\],/reg_addr[X],/
s/^reg_addr\[1\],/reg_addr[0],/
s/^reg_addr\[X\],/reg_addr[1],/
