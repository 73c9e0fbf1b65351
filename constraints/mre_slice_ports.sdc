# mre_slice boundary, derates and port budgets, shared by every mode

# Boundary
# Views of the slice are written with MRE_VIEWS set, because the timing model would count the driver into every arc.
if {![info exists ::env(MRE_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so they get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Spine, link state, control and reset from the top
set top_inputs [get_ports {rst slice_id* spn_valid spn_token spn_data* lst_valid lst_lag* lst_down ctl_valid ctl_write ctl_addr* ctl_wdata*}]
set_input_delay {*}$outside -max 600 $top_inputs
set_input_delay {*}$outside -min 0 $top_inputs

# Credits, token completion and register answers to the top
set top_outputs [get_ports {crd_return tok_done ctl_rvalid ctl_rdata*}]
set_output_delay {*}$outside -max 600 $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs

# Copies to the egress queue managers
set_input_delay {*}$outside -max 600 [get_ports cpy_ready*]
set_input_delay {*}$outside -min 0 [get_ports cpy_ready*]
set_output_delay {*}$outside -max 600 [get_ports {cpy_valid* cpy_data*}]
set_output_delay {*}$outside -min 0 [get_ports {cpy_valid* cpy_data*}]

# Scan chains, on clk. The mode sets scan_outside.
set_input_delay {*}$outside -max $scan_outside [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_outside [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
