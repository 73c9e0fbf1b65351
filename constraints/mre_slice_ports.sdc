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

# Spine and reset from the top
set spine_inputs [get_ports {rst slice_id* spn_valid spn_token spn_data*}]
set_input_delay {*}$outside -max $budget(spine) $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

# Link state from the north pins
set link_inputs [get_ports {lst_valid lst_lag* lst_down}]
set_input_delay {*}$outside -max $budget(link) $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs

# Control field from the register core
set control_inputs [get_ports {ctl_valid ctl_write ctl_addr* ctl_wdata*}]
set_input_delay {*}$outside -max $budget(control) $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# Credits, token completion and register answers to the top
set top_outputs [get_ports {crd_return tok_done ctl_rvalid ctl_rdata*}]
set_output_delay {*}$outside -max $budget(answers) $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs

# Copies to the egress queue managers
set_input_delay {*}$outside -max $budget(copy_ready) [get_ports cpy_ready*]
set_input_delay {*}$outside -min 0 [get_ports cpy_ready*]
set_output_delay {*}$outside -max $budget(copies) [get_ports {cpy_valid* cpy_data*}]
set_output_delay {*}$outside -min 0 [get_ports {cpy_valid* cpy_data*}]

# Scan chains, on clk. The mode sets scan_outside.
set_input_delay {*}$outside -max $scan_outside [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_outside [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
