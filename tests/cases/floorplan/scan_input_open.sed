# First scan input of every net taken off
# expect: chains
/^NETS/,/^END NETS/ s/ \( \S+ SCD \)//
