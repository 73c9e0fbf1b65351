# mre_top boundary, derates and port budgets, shared by every mode

# Boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Flat timing reads the slices' netlists, where their memories, which have a typical view only, get twice the derate of the cells.
set memories [get_lib_cells -quiet {*/fakeram_256x64 */fakeram_256x128}]
if {[llength $memories]} {
    set_timing_derate -early 0.90 -cell_delay $memories
    set_timing_derate -late 1.10 -cell_delay $memories
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_reg [at_mean_arrival reg_clk]

# clk: fabric descriptor and link state
set north_inputs [get_ports {fab_valid fab_desc* lnk_valid lnk_lag* lnk_down}]
set_input_delay {*}$outside -max 450 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 450 [get_ports fab_ready]
set_output_delay {*}$outside -min 0 [get_ports fab_ready]

# clk: copies
set_input_delay {*}$outside -max 500 [get_ports cpy_ready*]
set_input_delay {*}$outside -min 0 [get_ports cpy_ready*]
set_output_delay {*}$outside -max 500 [get_ports {cpy_valid* cpy_data*}]
set_output_delay {*}$outside -min 0 [get_ports {cpy_valid* cpy_data*}]

# reg_clk: register port
set register_inputs [get_ports {reg_req reg_wr reg_addr* reg_wdata*}]
set_input_delay {*}$outside_reg -max 4000 $register_inputs
set_input_delay {*}$outside_reg -min 0 $register_inputs
set_output_delay {*}$outside_reg -max 4000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$outside_reg -min 0 [get_ports {reg_ack reg_rdata*}]

# Crossings between clk and reg_clk
# Every path from reg_clk to clk ends in a synchronizer (request, register-side reset) or in address and data that the request
# qualifies and that stay still while it is up. Bound them to one core period so that they settle before the qualifier is seen.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks; the bound above stays.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Every path from clk to reg_clk ends in a synchronizer (acknowledge, core reset state) or in read data that the acknowledge
# qualifies and that stays still while it is up. Bound them to one core period as above.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Hold has no meaning between asynchronous clocks; the bound above stays.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Asynchronous resets
# Their input delays only name the clock of each synchronizer. The bounds below replace the checks against it.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
# rst_n goes only into its synchronizer, whose stages assert at once, so the assertion passes through them to the
# retiming flops behind. In test mode it reaches those flops straight. Bound it as a crossing.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n is asynchronous, so a hold check against clk means nothing; the bound above stays.
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n goes only into its synchronizer on reg_clk and, like rst_n, on to the retiming flops. Bound it as a crossing.
set_max_delay $core_period -ignore_clock_latency -from [get_ports reg_rst_n]
# reg_rst_n is asynchronous, so a hold check against reg_clk means nothing; the bound above stays.
set_false_path -hold -from [get_ports reg_rst_n]

# Scan chains
# Chain 1 holds the reg_clk flops and every other chain is on clk. The mode sets scan_outside.
for {set chain 0} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
    set words [expr {$chain == 1 ? $outside_reg : $outside}]
    set_input_delay {*}$words -max $scan_outside [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$words -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$words -max $scan_outside [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$words -min 0 [get_ports "scan_out\[$chain\]"]
}
