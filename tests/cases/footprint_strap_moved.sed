# expect: special net VDD differs
# One Metal5 strap over an SRAM moved by 1 um.
s/SHAPE STRIPE ( 99300 1425000 ) ( 875260 1425000 )/SHAPE STRIPE ( 99300 1426000 ) ( 875260 1426000 )/
