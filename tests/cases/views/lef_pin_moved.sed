# West pin link_data[5] drawn 20 um higher than in the layout
# check: lef
# expect: pins
/^  PIN link_data\[5\]$/,/^  END link_data\[5\]$/ s/^( +RECT) ([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+) ;$/\1 0 112.58 0.8 112.88 ;/
