# AXI4-Stream valid moved to the west edge
# expect: pins
/^ *- m_axis_tvalid /,/;/ s/(FIXED|PLACED) \( [0-9]+ /\1 ( 0 /
