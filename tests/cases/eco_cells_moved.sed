# Damage to a copy of the ECO slice's DEF: every repair buffer in an N row is
# flipped to FN, which counts as moved (466 cells in the first ECO run)
s/^\(    - rebuffer[0-9]* [A-Za-z0-9_]* + SOURCE TIMING + PLACED ( [0-9]* [0-9]* )\) N ;$/\1 FN ;/
