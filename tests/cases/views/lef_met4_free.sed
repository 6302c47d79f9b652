# Every met4 obstruction left out
# check: lef
# expect: obstruction
/^    LAYER met4 ;$/,/^  END$/ {/^ +RECT /d}
