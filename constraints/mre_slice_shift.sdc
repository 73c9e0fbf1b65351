# mre_slice, scan shift mode

# The grade's core period in ps comes from the build and the sign-off configuration.
set core_period $::env(MRE_PERIOD)
source [file join [file dirname [info script]] mre_slice_budgets.sdc]
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Clock-path transition limit (plan, Clocking: clock transition). One tree serves every mode, so every mode
# holds the limit that the functional period sets.
set_max_transition [expr {0.06 * $core_period}] -clock_path [get_clocks clk]

# Every flop takes its scan input and every clock gate is open while shifting
set_case_analysis 1 [get_ports scan_en]

# The tester shifts at 100 MHz with 4 ns on each side of the block, as the register port does, and the top's route
# between its west edge and the slice takes up to 0.5 ns more.
set scan_outside 4500

source [file join [file dirname [info script]] mre_slice_ports.sdc]
