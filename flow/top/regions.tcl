# Regions in the north strip: the intake at the centre, a spine register at the middle of each half, the register port at the west end

set strip_bottom [expr {$south_margin + $slice_height + $slice_halo}]
set quarter [expr {0.25 * $die_width}]
# Each reset synchronizer sits with the logic at its reset pin: rst_n enters
# at the north centre and reg_rst_n on the west edge.
# The intake and the two spine registers stand in the middle of the gap
# between the reserved bands around their place, where the M7 straps reach
# every rail. Reaching 5 um into a band, the west spine's cells drew 1.41% of
# drop from the bare rails there.
proc gap_centre {x} {
  global bands die_width
  set west 0.0
  set east $die_width
  foreach band $bands {
    lassign $band x0 x1
    if {$x1 <= $x && $x1 > $west} {
      set west $x1
    }
    if {$x0 >= $x && $x0 < $east} {
      set east $x0
    }
  }
  return [expr {0.5 * ($west + $east)}]
}

set regions [list \
  intake {u_intake. u_reset_ctrl.u_core_sync. u_reset_ctrl.core_} [gap_centre [expr {2 * $quarter}]] $intake_span \
  spine_west {g_half[0].u_spine.} [gap_centre $quarter] $spine_span \
  spine_east {g_half[1].u_spine.} [gap_centre [expr {3 * $quarter}]] $spine_span \
  register_port {u_reg_port. u_reset_ctrl.u_reg_sync. u_reset_ctrl.reg_} [expr {0.5 * $register_span}] $register_span]

foreach {name prefixes centre span} $regions {
  set x0 [expr {max(0.0, $centre - 0.5 * $span)}]
  set x1 [expr {min($die_width, $x0 + $span)}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($strip_bottom * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($die_height * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $inst_name] == 0} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    fail_flow "region $name: no instance starts with $prefixes"
  }
  puts [format "region %s: %d cells in x %.1f to %.1f um" $name $members $x0 $x1]
}
