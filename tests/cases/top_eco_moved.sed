# Damage to a copy of revision B's top DEF: the first placed cell moves
# far to the east (a 1 goes before its x), which the layout comparison must
# report as a change of the cells and their places
0,/ + PLACED ( \([0-9]*\) /s// + PLACED ( 1\1 /
