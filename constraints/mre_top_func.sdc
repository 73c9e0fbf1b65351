# mre_top, functional mode

# The grade's core period in ps comes from the build and the sign-off configuration.
set core_period $::env(MRE_PERIOD)
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Clock-path transition limit (plan, Clocking: clock transition). One tree serves every mode, so every mode
# holds the limit that the functional period sets.
set_max_transition [expr {0.06 * $core_period}] -clock_path [get_clocks {clk reg_clk}]

# Scan chains and clock-gate test enables are off in functional use
set_case_analysis 0 [get_ports scan_en]
# The resets come through their synchronizers, not straight from the pins
set_case_analysis 0 [get_ports test_mode]

# The scan ports carry no data while scan_en is 0. A nominal budget keeps their paths timed without an exception.
set scan_outside 100

source [file join [file dirname [info script]] mre_top_ports.sdc]
