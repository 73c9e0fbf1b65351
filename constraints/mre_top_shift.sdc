# mre_top, scan shift mode

# The grade's core period in ps comes from the build and the sign-off configuration.
set core_period $::env(MRE_PERIOD)
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Clock-path transition limit (plan, Clocking: clock transition). One tree serves every mode, so every mode
# holds the limit that the functional period sets.
set_max_transition [expr {0.06 * $core_period}] -clock_path [get_clocks {clk reg_clk}]

# Every flop takes its scan input and every clock gate is open while shifting
set_case_analysis 1 [get_ports scan_en]
# The tester drives both resets straight from the pins
set_case_analysis 1 [get_ports test_mode]

# The tester shifts at 100 MHz with 4 ns on each side of the block, as the register port does.
set scan_outside 4000

source [file join [file dirname [info script]] mre_top_ports.sdc]
