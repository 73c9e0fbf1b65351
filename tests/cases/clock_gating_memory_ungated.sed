# Damage to a copy of a routed slice DEF: the low group macro's clock pin leaves
# its gated net and joins the first leaf net of the ungated clk tree
s/ ( u_walker\.u_group_low\.u_macro clk )//
0,/^    - clknet_leaf_[0-9]*_clk (/s/^\(    - clknet_leaf_[0-9]*_clk ( [^)]* )\)/\1 ( u_walker.u_group_low.u_macro clk )/
