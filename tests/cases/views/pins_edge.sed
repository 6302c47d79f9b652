# AXI4-Stream TVALID listed on the north edge
# check: pins
# expect: edge
s/^(m_axis_tvalid,output,met3,)east,/\1north,/
