# Damage to a copy of a placed DEF, before the clock tree: the first flop named
# on a clock gate's output net loses its connection, so its CLK is left on no net
0,/GCLK ) ( [^ ]*\$_[^ ]* CLK )/s/\(GCLK )\) ( [^ ]*\$_[^ ]* CLK )/\1/
