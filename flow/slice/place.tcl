# Slice placement: global placement, scan stitching, repair and detailed placement

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set results $::env(RESULTS_DIR)
source $flow_dir/common/read_libraries.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/scan_stitch.tcl
source $flow_dir/slice/settings.tcl
set_thread_count $::env(THREADS)

read_db $results/2_floorplan.odb
read_constraints $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $repair_dont_use

# First placement
global_placement -timing_driven -density $place_density -random_seed $place_seed

# Spare groups, in the spare base only
if {[info exists ::env(SPARES)] && $::env(SPARES) == 1} {
  source $flow_dir/common/spares.tcl
  source $flow_dir/slice/spares.tcl
}

# Scan chains
# Chain 0 takes the west half of the flops and chain 1 the east half, each
# down its outer side and back up towards the north pins.
set flops [scan_flops]
lassign [split_by_x $flops 2] west_flops east_flops
stitch_chain scan_in[0] scan_out[0] [order_by_location $west_flops west]
stitch_chain scan_in[1] scan_out[1] [order_by_location $east_flops east]
connect_scan_enable scan_en $flops

global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed

# Port buffers, repair and legalization
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
global_connect

check_legal
check_macros
check_supplies
check_constraints

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v

source $flow_dir/slice/report.tcl
