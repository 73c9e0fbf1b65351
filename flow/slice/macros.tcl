# Slice macros, placed in the order of the data flow
#
# Macro pins lie on the west edge in R0, so MY turns them east. Every macro
# therefore faces either the middle of the slice or a lane channel.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row [lindex [$block getRows] 0]
set site_width [expr {double([[$row getSite] getWidth]) / $dbu}]
set row_height [expr {double([[$row getSite] getHeight]) / $dbu}]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

proc snap {value pitch origin direction} {
  set steps [expr {($value - $origin) / $pitch}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$origin + $steps * $pitch}]
}

proc macro_width {inst} {
  return [expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc macro_height {inst} {
  return [expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Tables found by instance name
set tables {group {} list {} member {} df {}}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  foreach kind {group list member df} {
    set pattern [set ${kind}_pattern]
    if {[string match -nocase $pattern $name]} {
      dict lappend tables $kind $inst
      break
    }
  }
}
foreach {kind count} {group 2 list 2 member 2 df 2} {
  if {[llength [dict get $tables $kind]] != $count} {
    fail_flow "found [llength [dict get $tables $kind]] $kind macros, expected $count"
  }
}
proc by_name {a b} {
  return [string compare [$a getName] [$b getName]]
}
foreach kind {group list member df} {
  dict set tables $kind [lsort -command by_name [dict get $tables $kind]]
}

proc put_macro {inst x y orientation} {
  global site_width macro_y_pitch core_x0 core_y0
  set x [snap $x $site_width $core_x0 down]
  set y [snap $y $macro_y_pitch $core_y0 down]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "macro %-50s %-3s at %8.3f %8.3f" [$inst getName] $orientation $x $y]
  return $y
}

# Group and list columns under the north edge
# Index 0 of each table goes to the west column and index 1 to the east.
set west_x [expr {$core_x0 + $side_margin}]
foreach column {0 1} orientation {MY R0} {
  set group [lindex [dict get $tables group] $column]
  set list [lindex [dict get $tables list] $column]
  if {$column == 0} {
    set x $west_x
  } else {
    set x [expr {$core_x1 - $side_margin - [macro_width $group]}]
  }
  set group_y [put_macro $group $x [expr {$core_y1 - [macro_height $group]}] $orientation]
  set list_y [expr {$group_y - [macro_height $list]}]
  put_macro $list $x $list_y $orientation
}

# Lane row above the south strip
# Each lane's LAG-member macro (MY) and DF macro (R0) face each other across
# its channel, and lane 1 stands back to back with lane 0, lane_gap apart. Lane 1's DF macro
# is set from the east edge, so that channel takes the rounding.
set lane_y [expr {$core_y0 + $south_strip}]
set lane_channels {}
set x $west_x
foreach lane {0 1} {
  set member [lindex [dict get $tables member] $lane]
  set df [lindex [dict get $tables df] $lane]
  put_macro $member $x $lane_y MY
  set channel_x0 [snap [expr {$x + [macro_width $member]}] $site_width $core_x0 up]
  if {$lane == 1} {
    set x [expr {$core_x1 - $side_margin - [macro_width $df]}]
  } else {
    set x [expr {$channel_x0 + $channel_width}]
  }
  set x [snap $x $site_width $core_x0 down]
  put_macro $df $x $lane_y R0
  lappend lane_channels [list $channel_x0 $x]
  set x [snap [expr {$x + [macro_width $df] + $lane_gap}] $site_width $core_x0 up]
}

# Placement halos
foreach inst [concat {*}[dict values $tables]] {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  set x0 [expr {max([$core xMin], [$box xMin] - $halo)}]
  set y0 [expr {max([$core yMin], [$box yMin] - $halo)}]
  set x1 [expr {min([$core xMax], [$box xMax] + $halo)}]
  set y1 [expr {min([$core yMax], [$box yMax] + $halo)}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}
