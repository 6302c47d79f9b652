# Tap cell moved into the notch
# expect: keep-outs
s/^( *- TAP_TAPCELL_ROW_0_0 \S+ \+ SOURCE DIST \+ FIXED) \( -?[0-9]+ -?[0-9]+ \)/\1 ( 2600000 2200000 )/
