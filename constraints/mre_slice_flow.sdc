# mre_slice, for synthesis and layout

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Clock-path transition limit (plan, Clocking: clock transition). One tree serves every mode, so every mode
# holds the limit that the 1 ns functional period sets.
set_max_transition 60 -clock_path [get_clocks clk]

# scan_en is left free here, so that the shift paths between flops are timed at the core period and get hold repair.

# The chain ends get the budget of functional mode.
set scan_outside 600

source [file join [file dirname [info script]] mre_slice_ports.sdc]

# Scan enable
# It comes from the top like the control inputs.
set_input_delay {*}$outside -max 600 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
