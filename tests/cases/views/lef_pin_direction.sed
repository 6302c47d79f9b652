# Register read data bit 0 turned into an input
# check: lef
# expect: pins
/^  PIN reg_rdata\[0\]$/,/^  END reg_rdata\[0\]$/ s/DIRECTION OUTPUT/DIRECTION INPUT/
