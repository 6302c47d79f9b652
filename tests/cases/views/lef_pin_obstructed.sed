# met3 obstruction drawn over the west pin link_data[0]
# check: lef
# expect: obstruction
/^    LAYER met3 ;$/a\      RECT 0 78 1 79 ;
