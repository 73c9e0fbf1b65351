# mre_top, for synthesis and layout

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

# scan_en and test_mode are left free here, so that the shift paths between flops are timed at the core period and get hold repair.

# The chain ends get the nominal budget of functional mode.
set scan_outside 100

source [file join [file dirname [info script]] mre_top_ports.sdc]

# Test controls
# The tester holds them steady in each mode, so this timing only steers repair. They keep the 1,000 ps that the scan_en
# tree across the die takes at 1.0 GHz, and reach the reg_clk flops under the crossing bound below.
set test_delay [expr {min(0, $core_period - 1000)}]
set_input_delay {*}$outside -max $test_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min $test_delay [get_ports {scan_en test_mode}]
