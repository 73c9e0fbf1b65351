# Revision B on the routed slice: source-member pruning at the member pick of each lane

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set results $::env(RESULTS_DIR)
source $flow_dir/common/read_libraries.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/slice/settings.tcl
source $flow_dir/common/timing_report.tcl
source $flow_dir/eco/eco_edit.tcl
set_thread_count $::env(THREADS)

read_db $::env(START_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set rc_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# Member-pick paths before the change
extract_parasitics -for_timing -ext_model_file $rc_rules
set lanes {0 1}
set pick_endpoints {}
foreach lane $lanes {
  lappend pick_endpoints [register "g_lane\[$lane\].u_lane.copy_emit"]
  foreach bit {0 1 2 3} {
    lappend pick_endpoints [register "g_lane\[$lane\].u_lane.copy_port\[$bit\]"]
  }
}
report_endpoints $results/6_eco_before.rpt $pick_endpoints
report_stage_timing $results/6_eco_timing_before.rpt

# Registers that the change reads and writes
foreach bit {0 1 2 3 4 5 6 7} {
  set source_n($bit) [register_qn "u_issue.g_stage\[2\].fields_q\[$bit\]"]
}
foreach bit {0 1 2} {
  set slice_n($bit) [register_qn "slice_id_q\[$bit\]"]
}
foreach bit {0 1 2 3 4 5 6 7} {
  set address_n($bit) [register_qn "u_regs.req_addr\[$bit\]"]
}
set valid_n [register_qn u_regs.req_valid]
set write_n [register_qn u_regs.req_write]
set data_n [register_qn "u_regs.req_wdata\[2\]"]
set reset_n [register_qn rst_q]
set ctrl_flops [list [register u_regs.enable] [register u_regs.discard]]
set read_flop [register "u_regs.ctl_rdata\[2\]"]

# CTRL bit 2
# The flop is the scan flop that the swap gives every register, under the name
# that synthesis gives the patched register, so that equivalence pairs them.
set prune_flop [new_cell u_regs.prune\$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R {}]
set prune_n [new_net eco_prune_n]
[$prune_flop findITerm QN] connect $prune_n

new_cell eco_prune_address_low AND4x1_ASAP7_75t_R [list A $address_n(0) B $address_n(1) C $address_n(2) D $address_n(3) Y [new_net eco_prune_address_low_out]]
new_cell eco_prune_address_high AND4x1_ASAP7_75t_R [list A $address_n(4) B $address_n(5) C $address_n(6) D $address_n(7) Y [new_net eco_prune_address_high_out]]
new_cell eco_prune_valid_write NOR2x1_ASAP7_75t_R [list A $valid_n B $write_n Y [new_net eco_prune_valid_write_out]]
new_cell eco_prune_write_n NAND3x1_ASAP7_75t_R [list A [net eco_prune_address_low_out] B [net eco_prune_address_high_out] C [net eco_prune_valid_write_out] Y [new_net eco_prune_write_n_out]]
new_cell eco_prune_write INVx1_ASAP7_75t_R [list A [net eco_prune_write_n_out] Y [new_net eco_prune_write_out]]
new_cell eco_prune_next AOI22x1_ASAP7_75t_R [list A1 [net eco_prune_write_out] A2 [nearest_copy $data_n $prune_flop] B1 [net eco_prune_write_n_out] B2 $prune_n Y [new_net eco_prune_next_out]]
new_cell eco_prune_load AND2x2_ASAP7_75t_R [list A [net eco_prune_next_out] B [nearest_copy $reset_n [register u_regs.enable]] Y [new_net eco_prune_load_out]]
[$prune_flop findITerm D] connect [net eco_prune_load_out]

# Read-back of CTRL bit 2 beside the existing read data
new_cell eco_prune_read_valid NOR2x1_ASAP7_75t_R [list A $valid_n B $prune_n Y [new_net eco_prune_read_valid_out]]
new_cell eco_prune_read AND5x1_ASAP7_75t_R [list A [net eco_prune_address_low_out] B [net eco_prune_address_high_out] C [net eco_prune_read_valid_out] D $write_n E [nearest_copy $reset_n $read_flop] Y [new_net eco_prune_read_out]]
splice_d $read_flop eco_prune_read_data OR2x2_ASAP7_75t_R A [list B [net eco_prune_read_out]]

# Source in this slice, shared by both lanes
# The slice bits match when source bits 6:4 equal the slice number, and bit 7
# must be 0, since a card port has 7 bits. These cells stand between the lanes
# and take their inputs from the buffered copies nearest there, because a long
# wire on slice_id_q itself slows the walker paths that it feeds.
set emit_flops [lmap lane $lanes {register "g_lane\[$lane\].u_lane.copy_emit"}]
set between_lanes [centroid $emit_flops]
foreach bit {0 1 2} {
  set source_copy [nearest_copy $source_n([expr {$bit + 4}]) $between_lanes]
  set slice_copy [nearest_copy $slice_n($bit) $between_lanes]
  new_cell eco_prune_slice_equal$bit XNOR2x1_ASAP7_75t_R [list A $source_copy B $slice_copy Y [new_net eco_prune_slice_equal${bit}_out]]
}
new_cell eco_prune_enabled INVx1_ASAP7_75t_R [list A $prune_n Y [new_net eco_prune_enabled_out]]
new_cell eco_prune_on AND5x1_ASAP7_75t_R [list A [net eco_prune_slice_equal0_out] B [net eco_prune_slice_equal1_out] C [net eco_prune_slice_equal2_out] D [nearest_copy $source_n(7) $between_lanes] E [net eco_prune_enabled_out] Y [new_net eco_prune_on_out]]

# Port compare and drop at each lane's member pick
# The compare reads the D pins of the copy_port flops, which carry the picked
# port (zero in reset, when the emit flop's own input is zero as well). The
# drop joins the emit input last, through one OA21, because the picked port
# arrives late. These cells are SLVT, since in RVT they take most of the
# slack that the stage keeps for this change.
set pick_vt SL
foreach lane $lanes {
  set emit_flop [register "g_lane\[$lane\].u_lane.copy_emit"]
  foreach bit {0 1 2 3} {
    set port_flop [register "g_lane\[$lane\].u_lane.copy_port\[$bit\]"]
    set port_next [[$port_flop findITerm D] getNet]
    set name eco_lane${lane}_port_equal$bit
    new_cell $name XOR2x1_ASAP7_75t_$pick_vt [list A $port_next B [nearest_copy $source_n($bit) $port_flop] Y [new_net ${name}_out]]
  }
  new_cell eco_lane${lane}_low_differs NAND2x1_ASAP7_75t_$pick_vt [list A [net eco_lane${lane}_port_equal0_out] B [net eco_lane${lane}_port_equal1_out] Y [new_net eco_lane${lane}_low_differs_out]]
  new_cell eco_lane${lane}_high_differs NAND3x1_ASAP7_75t_$pick_vt [list A [net eco_lane${lane}_port_equal2_out] B [net eco_lane${lane}_port_equal3_out] C [net eco_prune_on_out] Y [new_net eco_lane${lane}_high_differs_out]]
  splice_d $emit_flop eco_lane${lane}_emit OA21x2_ASAP7_75t_$pick_vt B [list A1 [net eco_lane${lane}_low_differs_out] A2 [net eco_lane${lane}_high_differs_out]]
}

# Clock leaf and scan chain
# The flop goes on the leaf of the nearest CTRL-clocked register and enters the
# chain just ahead of that register, so that the shift path between the two
# stays on one leaf.
set clock_root [clock_root [[[lindex $ctrl_flops 0] findITerm CLK] getNet]]
set anchor [centroid $ctrl_flops]
set neighbour [nearest_register $anchor $clock_root]
set clock_leaf [[$neighbour findITerm CLK] getNet]
set scan_enable [[$neighbour findITerm SE] getNet]
[$prune_flop findITerm CLK] connect $clock_leaf
[$prune_flop findITerm SE] connect $scan_enable
touch_net $clock_leaf
touch_net $scan_enable
puts "eco: prune flop on [$clock_leaf getName], ahead of [$neighbour getName] in its chain"
set chain_net [[$neighbour findITerm SI] getNet]
[$neighbour findITerm SI] disconnect
[$prune_flop findITerm SI] connect $chain_net
[$neighbour findITerm SI] connect $prune_n
touch_net $chain_net

# Placement
# New cells go into filler runs next to what they connect to. Unchanged cells
# are locked while the placer checks the result, so that only new cells move.
place_new $prune_flop [list $neighbour {*}$ctrl_flops]
foreach name {eco_prune_address_low eco_prune_address_high eco_prune_valid_write eco_prune_write_n eco_prune_write eco_prune_next eco_prune_load eco_prune_read_valid eco_prune_read eco_prune_read_data} {
  place_new [$block findInst $name] {}
}
foreach lane $lanes {
  set emit_flop [register "g_lane\[$lane\].u_lane.copy_emit"]
  foreach bit {0 1 2 3} {
    place_new [$block findInst eco_lane${lane}_port_equal$bit] [list [register "g_lane\[$lane\].u_lane.copy_port\[$bit\]"]]
  }
  place_new [$block findInst eco_lane${lane}_emit] [list $emit_flop]
  place_new [$block findInst eco_lane${lane}_low_differs] [list [$block findInst eco_lane${lane}_port_equal0] [$block findInst eco_lane${lane}_port_equal1] $emit_flop]
  place_new [$block findInst eco_lane${lane}_high_differs] [list [$block findInst eco_lane${lane}_port_equal2] [$block findInst eco_lane${lane}_port_equal3] $emit_flop]
}
foreach name {eco_prune_slice_equal0 eco_prune_slice_equal1 eco_prune_slice_equal2 eco_prune_on eco_prune_enabled} {
  place_new [$block findInst $name] $emit_flops
}

set locked [lock_unchanged]
detailed_placement
unlock $locked
check_legal

# Timing of the new paths on estimated wires
estimate_parasitics -placement
report_endpoints $results/6_eco_placed.rpt $pick_endpoints

# Routing of the touched nets
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
foreach net [touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -guide_file $results/6_eco.guide
detailed_route -output_drc $results/6_eco_route_drc.rpt -verbose 1
check_antennas -report_file $results/6_eco_antenna.rpt

# Fill and supplies
filler_placement -prefix ECO_FILLER_ $filler_cells
global_connect
check_legal
foreach inst [new_cells] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail_flow "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
write_sdc $results/6_final.sdc

# Member-pick paths after the change, on extracted wires
extract_parasitics -for_timing -ext_model_file $rc_rules
report_endpoints $results/6_eco_after.rpt [concat $pick_endpoints [list $prune_flop $read_flop]]
report_stage_timing $results/6_eco_timing_after.rpt
drt::check_drc -output_file $results/6_final_drc.rpt
puts "eco: [llength [new_cells]] cells added"
