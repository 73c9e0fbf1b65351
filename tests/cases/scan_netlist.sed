# The first scan flop of the slice's netlist has its scan enable tied off
0,/\.SE([^)]*)/s/\.SE([^)]*)/.SE(1'b0)/
