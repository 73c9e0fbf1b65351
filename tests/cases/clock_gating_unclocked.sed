# Damage to a copy of a routed DEF: the last flop named on the first clock leaf net
# with flops loses its connection, so its CLK is left on no net
0,/^    - clknet_leaf_.*\$_[^ ]* CLK )/s/^\(    - clknet_leaf_.*\) ( [^ ]*\$_[^ ]* CLK )/\1/
