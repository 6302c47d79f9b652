# Register acknowledge pin drawn on met5, the chip grid's layer
# expect: layers
/^ *- reg_ack /,/;/ s/LAYER met[1-4]/LAYER met5/
