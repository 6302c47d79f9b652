# First VDD strap left out of the supply pin
# check: lef
# expect: supply
# The hold space stays empty until the first rectangle is deleted.
/^  PIN VDD$/,/^  END VDD$/ {/^ +RECT /{x;/./{x;b};x;h;d}}
