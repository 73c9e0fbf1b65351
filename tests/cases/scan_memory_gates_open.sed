# Damage to a copy of a slice netlist: each memory clock gate's test enable is
# tied high, so the gate passes every clock edge while the chains shift
/u_clock_gate\.u_icg  *(/,/;/s/\.SE([^)]*)/.SE(1'b1)/
