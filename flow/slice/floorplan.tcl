# Slice floorplan: outline, macros, pins, taps, power grid and scan swap

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set results $::env(RESULTS_DIR)
source $flow_dir/common/read_libraries.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/slice/settings.tcl
set_thread_count $::env(THREADS)

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_constraints $::env(SDC_FILE)
check_constraints

# Outline
# The width is set by the lane row and the height follows from the area at
# the target utilization, but never below what the macro stack needs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macro_sizes [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict set macro_sizes [$master getName] [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
lassign [dict get $macro_sizes fakeram_256x128] large_width large_height
lassign [dict get $macro_sizes fakeram_256x64] small_width small_height

set site asap7sc7p5t
set site_width 0.054
set row_height 0.270
set core_width [expr {4 * $large_width + 2 * $channel_width + 2 * $side_margin + $lane_gap}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set area_height [expr {($cell_area + $macro_area) / $utilization / $core_width}]
set stack_height [expr {$south_strip + $large_height + $middle_band_min + $small_height + $large_height}]
set core_height [expr {ceil(max($area_height, $stack_height) / $row_height) * $row_height}]
set core_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%.0f um2)" \
  $cell_area $macro_area $core_width $core_height [expr {$core_width * $core_height}]]
puts [format "outline: height for %.0f%% is %.2f um, the macro stack needs %.2f um, utilization %.1f%%" \
  [expr {100 * $utilization}] $area_height $stack_height [expr {100 * $core_utilization}]]
set outline_file [open $results/outline.rpt w]
puts $outline_file [format "cell_area_um2 %.1f\nmacro_area_um2 %.1f\ncore_width_um %.3f\ncore_height_um %.3f\narea_height_um %.2f\nstack_height_um %.2f\nutilization_pct %.1f" \
  $cell_area $macro_area $core_width $core_height $area_height $stack_height [expr {100 * $core_utilization}]]
close $outline_file

set die [list 0 0 [expr {$core_width + 2 * $core_space}] [expr {$core_height + 2 * $core_space}]]
set core [list $core_space $core_space [expr {$core_space + $core_width}] [expr {$core_space + $core_height}]]
initialize_floorplan -die_area $die -core_area $core -site $site
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

source $flow_dir/slice/macros.tcl
source $flow_dir/slice/pins.tcl
if {$::env(PINS_DEF) ne ""} {
  source $flow_dir/common/pins_from.tcl
  copy_pins $::env(PINS_DEF)
}

# Taps
# The tap cell also serves as end cap, so every row segment beside a macro
# halo gets a tap at each end.
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source $flow_dir/slice/pdn.tcl

set scan_exclude_file $::env(FIXED_FLOPS)
source $flow_dir/common/scan_swap.tcl

# Checks
check_macros
check_supplies

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
