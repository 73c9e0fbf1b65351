# Revision C's slice from the spliced DEF: database, netlist and reports

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set results $::env(RESULTS_DIR)
source $flow_dir/common/read_libraries.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/timing_report.tcl
set_thread_count $::env(THREADS)

read_def $results/6_final.def
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

check_supplies
write_db $results/6_final.odb
write_verilog $results/6_final.v
write_sdc $results/6_final.sdc

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage_timing $results/6_metal_timing.rpt
drt::check_drc -output_file $results/6_final_drc.rpt
