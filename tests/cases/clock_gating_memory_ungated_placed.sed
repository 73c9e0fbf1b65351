# Damage to a copy of a placed slice DEF, before the clock tree: the low group
# macro's clock pin leaves its gated net and joins the clock port's net
s/ ( u_walker\.u_group_low\.u_macro clk )//
s/^\(    - clk ( PIN clk )\)/\1 ( u_walker.u_group_low.u_macro clk )/
