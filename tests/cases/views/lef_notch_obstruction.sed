# met2 obstruction added inside the notch
# check: lef
# expect: notch
/^    LAYER met2 ;$/a\      RECT 2000 2000 2100 2100 ;
