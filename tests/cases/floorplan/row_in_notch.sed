# Placement row added in the notch
# expect: keep-outs
s/^(ROW ROW_0 .*)$/\1\nROW ROW_NOTCH unithd 2000000 2000000 N DO 100 BY 1 STEP 460 0 ;/
