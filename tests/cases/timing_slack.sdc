# Read after the functional constraints of mre_top. The copy valid outputs get
# a bound far below their path delay, so flat timing must fail setup at one of them.
set_max_delay 100 -to [get_ports {cpy_valid[*]}]
