# AXI4-Stream TLAST pin left out
# check: lef
# expect: pins
/^  PIN m_axis_tlast$/,/^  END m_axis_tlast$/d
