# Damage to a copy of the slice's placed DEF, one fault for each floorplan rule

# utilization and outline: an extra row raises the core to 400 um
/^ROW ROW_0 /a\
ROW ROW_EXTRA asap7sc7p5t 0 400000 N DO 1795 BY 1 STEP 54 0 ;

# orientation: lane 0's LAG-member macro turned to N
s/^\(    - g_lane\\\[0\\\]\.u_lane\.u_member\.u_macro fakeram_256x128 + FIXED ( [0-9]* [0-9]* )\) FN ;/\1 N ;/

# pin side: cpy_valid[0] on the north edge
/^    - cpy_valid\[0\] + NET/,/PLACED\|FIXED/s/\(PLACED\|FIXED\) ( \([0-9]*\) [0-9]* )/\1 ( \2 249978 )/

# layers: ctl_valid on M7
/^    - ctl_valid + NET/,/LAYER/s/LAYER M[0-9]/LAYER M7/

# keep-out: the first placed cell inside lane 0's DF macro halo
0,/+ PLACED (/s/+ PLACED ( [0-9]* [0-9]* )/+ PLACED ( 31000 20000 )/

# chains: the first scan input in the nets loses its connection
0,/ ( [^ ]* SI )/s/ ( [^ ]* SI )//
