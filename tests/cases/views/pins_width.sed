# Scan enable given twice its width
# check: pins
# expect: lef
s/^(scan_en,input,met2,south,[0-9.]+,[0-9.]+,)0\.14$/\10.28/
