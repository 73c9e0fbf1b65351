# Damage to a copy of the top's DEF: cpy_valid[1], lane 1 of slice 0, moves along
# the south edge to x = 20 um, still in front of slice 0 but in its lane 0 span
/^    - cpy_valid\[1\] + NET/,/PLACED\|FIXED/s/\(PLACED\|FIXED\) ( [0-9]* /\1 ( 20000 /
