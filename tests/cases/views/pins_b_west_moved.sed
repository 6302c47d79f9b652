# Revision A's link_data[3] 2.72 um higher than revision B's
# check: pins
# revision: b
# input: reference
# expect: revisions
s/^(link_data\[3\],input,met3,west,0\.4,)[0-9.]+,/\189.42,/
