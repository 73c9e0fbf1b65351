# Top floorplan: outline from the slice, slices in a row, pins, taps, reserved bands, power grid and scan swap

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set results $::env(RESULTS_DIR)
source $flow_dir/common/read_libraries.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/top/settings.tcl
set_thread_count $::env(THREADS)

read_lef $::env(SLICE_LEF)
read_liberty $::env(SLICE_LIB)
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_constraints $::env(SDC_FILE)

# Each slice has its number tied at its slice_id pins. The timer warns that a
# model with tied inputs may hide gates that switch together, which cannot
# happen on a pin that never switches, so that warning is silenced.
suppress_message STA 3793
check_constraints

# Slices, west to east by their number
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    regexp {(\d+)$} [$inst getName] -> number
    lappend slices [list $number $inst]
  }
}
set slices [lmap item [lsort -integer -index 0 $slices] {lindex $item 1}]
if {[llength $slices] != $slice_count} {
  fail_flow "found [llength $slices] instances of $slice_master, expected $slice_count"
}
set master [[lindex $slices 0] getMaster]
set slice_width [expr {double([$master getWidth]) / $dbu}]
set slice_height [expr {double([$master getHeight]) / $dbu}]

# Outline
# The width is the row of slices with its channels and edge margins, the
# height the slices with the north strip and a few rows below them.
set site asap7sc7p5t
set site_width 0.054
set row_height 0.270
set slice_pitch [expr {ceil(($slice_width + $channel_width) / $slice_step) * $slice_step}]
set first_x [expr {ceil($edge_margin / $slice_step) * $slice_step}]
set die_width [expr {2 * $first_x + ($slice_count - 1) * $slice_pitch + $slice_width}]
set die_width [expr {ceil($die_width / $site_width) * $site_width}]
set die_height [expr {ceil(($south_margin + $slice_height + $north_strip) / $row_height) * $row_height}]

puts [format "outline: slice %.3f x %.3f um, pitch %.3f um (channel %.3f), die %.3f x %.3f um, aspect %.2f" \
  $slice_width $slice_height $slice_pitch [expr {$slice_pitch - $slice_width}] $die_width $die_height \
  [expr {$die_width / $die_height}]]
set outline_file [open $results/outline.rpt w]
puts $outline_file [format "slice_width_um %.3f\nslice_height_um %.3f\nchannel_um %.3f\ndie_width_um %.3f\ndie_height_um %.3f\naspect %.2f" \
  $slice_width $slice_height [expr {$slice_pitch - $slice_width}] $die_width $die_height [expr {$die_width / $die_height}]]
close $outline_file

set die [list 0 0 $die_width $die_height]
# The rows stop two rows short of the north edge. With the last rail on the
# edge, its stacked vias to the M7 straps shorted with the north pins.
set core [list 0 0 $die_width [expr {$die_height - 2 * $row_height}]]
initialize_floorplan -die_area $die -core_area $core -site $site
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Slice placement
set index 0
foreach inst $slices {
  set x [expr {round(($first_x + $index * $slice_pitch) * $dbu)}]
  set y [expr {round($south_margin * $dbu)}]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr index
}

source $flow_dir/top/pins.tcl
if {$::env(PINS_DEF) ne ""} {
  source $flow_dir/common/pins_from.tcl
  copy_pins $::env(PINS_DEF)
}

# Taps
# The channels and edge margins beside the slices carry wires only, so the
# row cut around each slice spans them and they keep no rows. Cells there,
# hold buffers above all, crowded the channel mouths until global routing
# failed. The tap cell also serves as end cap.
set east_margin [expr {$die_width - $first_x - ($slice_count - 1) * $slice_pitch - $slice_width}]
set channel_halo [expr {max($slice_pitch - $slice_width, $first_x, $east_margin) + $site_width}]
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $channel_halo -halo_width_y $slice_halo

source $flow_dir/top/bands.tcl
source $flow_dir/top/pdn.tcl

# Slice edges
# The slices' supply via stacks on their north and south edge rails reach
# 17 nm past the outline, which their abstract cannot show. A top M3 wire
# came within 19 nm of one corner to corner (M3.S.6, run t02), so the top's
# M3 and M4 wires keep clear of those edges.
foreach inst $slices {
  set box [$inst getBBox]
  foreach layer_name {M3 M4} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    foreach {y0 y1} [list [expr {[$box yMax]}] [expr {[$box yMax] + round($slice_edge_keepout * $dbu)}] \
      [expr {[$box yMin] - round($slice_edge_keepout * $dbu)}] [expr {[$box yMin]}]] {
      odb::dbObstruction_create $block $layer [$box xMin] $y0 [$box xMax] $y1
    }
  }
}

set scan_exclude_file $::env(FIXED_FLOPS)
source $flow_dir/common/scan_swap.tcl

# Regions are made after the swap, which rebuilds every flop.
source $flow_dir/top/regions.tcl

# Checks
check_macros
check_supplies

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
