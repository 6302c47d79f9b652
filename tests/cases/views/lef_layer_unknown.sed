# Obstruction on a layer that the technology does not define
# check: lef
# expect: reader
s/^    LAYER li1 ;$/    LAYER met6 ;/
