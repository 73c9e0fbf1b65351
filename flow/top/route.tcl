# Top routing: global route, repair on its wires, detailed route, fill

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set results $::env(RESULTS_DIR)
source $flow_dir/common/corners.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/top/corners.tcl
set_thread_count $::env(THREADS)

read_db $results/4_cts.odb
read_top_corners
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
suppress_message STA 3793
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $repair_dont_use

# Global route
# The reserved M7 bands are routing obstructions in the database, so no
# layer setting is needed to keep them free.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
foreach layer $horizontal_layers {
  set_global_routing_layer_adjustment $layer $route_adjustment_horizontal
}
global_route -congestion_iterations 100 -congestion_report_file $results/5_global_congestion.rpt -verbose

estimate_parasitics -global_routing
set stage_name 5_global
source $flow_dir/top/report.tcl

# Repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -skip_buffer_removal -setup_margin $setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $results/5_global_repair_congestion.rpt
check_legal
estimate_parasitics -global_routing
set stage_name 5_global_repair
source $flow_dir/top/report.tcl

# The kit has no antenna rules. The check still runs, so that a rule added
# to the technology LEF is not missed.
repair_antennas
check_antennas

# Fill before detailed routing, so that the router sees every cell.
filler_placement $fill_cells
check_legal
write_guides $results/5_route.guide

# Detailed route
detailed_route -output_drc $results/5_route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
check_antennas

write_db $results/5_route.odb
write_def $results/5_route.def
