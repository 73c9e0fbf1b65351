# Top spare groups: one at the register port, one at each spine half register,
# and a row along the north strip about every 50 um

# Spacing along the strip, in um
set spare_strip_pitch 50.0

set block [ord::get_db_block]
start_spare_groups
set clock_net [[$block findBTerm clk] getNet]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

set targets {}
foreach {name prefixes} {
  spare_register_port {u_reg_port.*}
  spare_spine_west {{g_half\[0\].u_spine.*}}
  spare_spine_east {{g_half\[1\].u_spine.*}}
} {
  lassign [spare_centre $prefixes] x y
  lappend targets $name $x $y
}

# The strip lies above the slices, which are the level's only macros.
set strip_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set strip_bottom [expr {max($strip_bottom, [[$inst getBBox] yMax])}]
  }
}
set strip_y [expr {0.5 * (double($strip_bottom) + [$core yMax]) / $dbu}]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set count [expr {max(1, round(($core_x1 - $core_x0) / $spare_strip_pitch))}]
set step [expr {($core_x1 - $core_x0) / $count}]
for {set index 0} {$index < $count} {incr index} {
  lappend targets [format spare_strip%02d $index] [expr {$core_x0 + ($index + 0.5) * $step}] $strip_y
}

foreach {name x y} $targets {
  add_spare_group $name $x $y $clock_net
}
write_spare_report $results/3_spares.rpt
