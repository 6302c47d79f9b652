# met1 obstruction added in the north strip that revision B gives up
# check: lef
# revision: b
# expect: notch
/^    LAYER met1 ;$/a\      RECT 100 2300 200 2400 ;
