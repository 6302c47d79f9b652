# Die drawn as a square without the notch
# expect: outline
s/^DIEAREA .*/DIEAREA ( 0 0 ) ( 0 3000000 ) ( 3000000 3000000 ) ( 3000000 0 ) ;/
