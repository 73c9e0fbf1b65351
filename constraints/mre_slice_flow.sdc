# mre_slice, for synthesis and layout

# The grade's core period in ps comes from the build and the sign-off configuration.
set core_period $::env(MRE_PERIOD)
source [file join [file dirname [info script]] mre_slice_budgets.sdc]
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Clock-path transition limit (plan, Clocking: clock transition). One tree serves every mode, so every mode
# holds the limit that the functional period sets.
set_max_transition [expr {0.06 * $core_period}] -clock_path [get_clocks clk]

# scan_en is left free here, so that the shift paths between flops are timed at the core period and get hold repair.

# The chain ends get the budget of functional mode.
set scan_outside $budget(control)

source [file join [file dirname [info script]] mre_slice_ports.sdc]

# Scan enable
# It is constant in func and slow in shift, so this timing only steers hold repair. It keeps the 400 ps inside
# that its tree needs at 1.0 GHz.
set_input_delay {*}$outside -max [expr {$core_period - 400}] [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
