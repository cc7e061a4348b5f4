# expect: pin rc_data[5] differs
# One read channel pin moved by two tracks.
s/PLACED ( 360 690480 ) N ;/PLACED ( 360 691320 ) N ;/
