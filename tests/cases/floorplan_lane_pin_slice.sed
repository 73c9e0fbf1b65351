# Damage to a copy of the slice's DEF: cpy_valid[1], a lane 1 pin, moves along
# the south edge to x = 10 um, in lane 0's span and under no lane 1 channel
/^    - cpy_valid\[1\] + NET/,/PLACED\|FIXED/s/\(PLACED\|FIXED\) ( [0-9]* /\1 ( 10000 /
