# Slice floorplan with three macro columns: outline, macros, pins, taps, power grid and scan swap

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set results $::env(RESULTS_DIR)
source $flow_dir/common/read_libraries.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/slice/settings.tcl
source $flow_dir/slice/columns.tcl
set_thread_count $::env(THREADS)

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_constraints $::env(SDC_FILE)
check_constraints

# Macros by role
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macros [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + $area}]
    continue
  }
  set macro_area [expr {$macro_area + $area}]
  set name [$inst getName]
  foreach role $column_west_order {
    if {[string match *u_$role.* $name]} {
      dict set macros $role $inst
    }
  }
  for {set lane 0} {$lane < 8} {incr lane} {
    foreach table {member df} {
      if {[string match [format $column_lane_pattern $lane $table] $name]} {
        dict set macros ${table}$lane $inst
      }
    }
  }
}
set lanes 0
while {[dict exists $macros member$lanes] && [dict exists $macros df$lanes]} {
  incr lanes
}
if {[dict size $macros] != [llength $column_west_order] + 2 * $lanes || $lanes < 1} {
  fail_flow "found macros [dict keys $macros], expected the west column and complete lanes"
}
puts "floorplan: $lanes lanes, [dict size $macros] macros"

proc macro_width {inst} {
  return [expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc macro_height {inst} {
  return [expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap {value pitch origin direction} {
  set steps [expr {($value - $origin) / $pitch}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$origin + $steps * $pitch}]
}

# Column heights on the macro row grid, stacked down from the north edge
proc column_height {insts} {
  global macro_y_pitch
  set height 0.0
  foreach inst $insts {
    set height [expr {$height + ceil([macro_height $inst] / $macro_y_pitch - 1e-6) * $macro_y_pitch}]
  }
  return $height
}

set west_column [lmap role $column_west_order {dict get $macros $role}]
set member_column {}
set df_column {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend member_column [dict get $macros member$lane]
  lappend df_column [dict get $macros df$lane]
}
set column_width [macro_width [lindex $west_column 0]]
set stack [expr {max([column_height $west_column], [column_height $member_column], [column_height $df_column])}]

# Outline
# The height is set by the tallest column and the output strip, and the
# width follows from the area at the target utilization, with the east
# channel taking what the area leaves.
set site asap7sc7p5t
set site_width 0.054
set row_height 0.270
set stack_height [expr {$column_south_strip + $stack}]
set core_height [expr {ceil($stack_height / $macro_y_pitch) * $macro_y_pitch}]
set fixed_width [expr {2 * $column_side_margin + 3 * $column_width + $column_west_channel}]
set area_width [expr {($cell_area + $macro_area) / $utilization / $core_height}]
set core_width [expr {max($area_width, $fixed_width + $column_east_channel_min)}]
set core_width [expr {floor($core_width / $site_width) * $site_width}]
set core_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%.0f um2)" \
  $cell_area $macro_area $core_width $core_height [expr {$core_width * $core_height}]]
puts [format "outline: width for %.0f%% is %.2f um, the columns need %.2f um, utilization %.1f%%" \
  [expr {100 * $utilization}] $area_width [expr {$fixed_width + $column_east_channel_min}] [expr {100 * $core_utilization}]]
set outline_file [open $results/outline.rpt w]
puts $outline_file [format "cell_area_um2 %.1f\nmacro_area_um2 %.1f\ncore_width_um %.3f\ncore_height_um %.3f\narea_width_um %.2f\nstack_height_um %.2f\nutilization_pct %.1f" \
  $cell_area $macro_area $core_width $core_height $area_width $stack_height [expr {100 * $core_utilization}]]
close $outline_file

set die [list 0 0 $core_width $core_height]
initialize_floorplan -die_area $die -core_area $die -site $site
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Macro columns
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

proc put_column {insts x orientation} {
  global site_width macro_y_pitch core_x0 core_y0 core_y1
  set x [snap $x $site_width $core_x0 down]
  set top $core_y1
  foreach inst $insts {
    set y [snap [expr {$top - [macro_height $inst]}] $macro_y_pitch $core_y0 down]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "macro %-45s %-3s at %8.3f %8.3f" [$inst getName] $orientation $x $y]
    set top $y
  }
  return $x
}

set west_x [put_column $west_column [expr {$core_x0 + $column_side_margin}] MY]
set middle_x [put_column $member_column [expr {$west_x + $column_width + $column_west_channel}] MY]
set east_x [put_column $df_column [expr {$core_x1 - $column_side_margin - $column_width}] R0]
puts [format "columns: west channel %.3f um, east channel %.3f um" \
  [expr {$middle_x - $west_x - $column_width}] [expr {$east_x - $middle_x - $column_width}]]

# Placement halos
foreach inst [dict values $macros] {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  set x0 [expr {max([$core xMin], [$box xMin] - $halo)}]
  set y0 [expr {max([$core yMin], [$box yMin] - $halo)}]
  set x1 [expr {min([$core xMax], [$box xMax] + $halo)}]
  set y1 [expr {min([$core yMax], [$box yMax] + $halo)}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

source $flow_dir/slice/pins_columns.tcl

# Taps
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
