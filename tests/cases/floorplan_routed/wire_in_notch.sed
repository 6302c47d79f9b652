# A signal wire of the first routed net runs through the notch of revision A
# expect: keep-outs
0,/^( +)\+ ROUTED (met[1-4]) \(/s//\1+ ROUTED met3 ( 2000000 2000000 ) ( 2100000 * )\n\1  NEW \2 (/
