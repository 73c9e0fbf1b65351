# mre_slice, functional mode

# The grade's core period in ps comes from the build and the sign-off configuration.
set core_period $::env(MRE_PERIOD)
source [file join [file dirname [info script]] mre_slice_budgets.sdc]
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Clock-path transition limit (plan, Clocking: clock transition). One tree serves every mode, so every mode
# holds the limit that the functional period sets.
set_max_transition [expr {0.06 * $core_period}] -clock_path [get_clocks clk]

# Scan chains and clock-gate test enables are off in functional use
set_case_analysis 0 [get_ports scan_en]

# The scan ports carry no data while scan_en is 0. They keep the budget of the other ports to the top, so that their paths
# stay timed without an exception and the top's long route to the west edge has its share.
set scan_outside $budget(control)

source [file join [file dirname [info script]] mre_slice_ports.sdc]
