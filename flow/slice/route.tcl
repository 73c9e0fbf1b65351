# Slice routing: global route with repair, detailed route, fill and the final database

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set results $::env(RESULTS_DIR)
source $flow_dir/common/corners.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/timing_report.tcl
source $flow_dir/common/vt_swap.tcl
source $flow_dir/slice/settings.tcl
source $flow_dir/slice/channels.tcl
set_thread_count $::env(THREADS)

read_db $results/4_cts.odb
define_corners ss ff
read_corner_libraries SS ss
read_corner_libraries FF ff
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $repair_dont_use

# Port buffers
# Repair may take out a buffer that placement's rebuffering put on a port's
# net. The three-lane slice lost the one on cpy_ready[0] that way, so its
# flow keeps every port's own net as it stands.
if {[info exists ::env(KEEP_PORT_BUFFERS)] && $::env(KEEP_PORT_BUFFERS) == 1} {
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set_dont_touch [get_nets [get_full_name $port]]
  }
}

# Global route
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -congestion_iterations 100 -guide_file $results/5_1_grt.guide -congestion_report_file $results/5_1_grt_congestion.rpt
report_channel_guides $results/5_1_grt.guide $results/5_1_grt_channels.rpt

estimate_parasitics -global_routing
report_stage_timing $results/5_1_grt_before_repair.rpt

# Repair on global routes
repair_design
repair_timing -setup -setup_margin $setup_margin
if {$sequential_vt_margin ne "" && [swap_sequential_vt $sequential_vt_margin]} {
  repair_timing -setup -setup_margin $setup_margin
}
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -guide_file $results/5_1_grt.guide
check_legal

estimate_parasitics -global_routing
report_stage_timing $results/5_1_grt_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/5_1_grt_electrical.rpt
write_db $results/5_1_grt.odb

# Detailed route
detailed_route -output_drc $results/5_2_route_drc.rpt -verbose 1
check_antennas -report_file $results/5_2_route_antenna.rpt

# Fill
filler_placement $filler_cells
global_connect
check_legal

# With a timing ECO the routed database goes on to that stage
if {[info exists ::env(ECO_VT_MARGIN)] && $::env(ECO_VT_MARGIN) ne ""} {
  write_db $results/5_route.odb
  exit
}

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
write_sdc $results/6_final.sdc

report_channel_wires $results/6_final.def $results/6_final_channels.rpt
drt::check_drc -output_file $results/6_final_drc.rpt
