# Register acknowledge pin on met4 instead of met2
# check: lef
# expect: pins
/^  PIN reg_ack$/,/^  END reg_ack$/ s/LAYER met2 ;/LAYER met4 ;/
