# expect: die area
# The die 10 um taller.
s/^DIEAREA ( 0 0 ) ( 2710560 1810620 ) ;/DIEAREA ( 0 0 ) ( 2710560 1820620 ) ;/
