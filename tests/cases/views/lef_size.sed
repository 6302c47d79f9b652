# Size given as a square
# check: lef
# expect: macro
s/^  SIZE .*/  SIZE 2782.54 BY 2782.54 ;/
