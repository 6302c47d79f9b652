# Register acknowledge row left out
# check: pins
# expect: lef
/^reg_ack,/d
