# Rows beside the slices, under hard placement blockages
#
# The floorplan cuts the rows around each slice with a halo that spans the
# channels and the edge margins, so the core has rows only in the south margin
# and the north strip (see floorplan.tcl, Taps). The sign-off's placement check
# maps the rows by their heights and stops with a range error when heights
# between the lowest and the highest row have no row. The final database
# therefore gets rows at every height that has none, over the spans beside the
# slices, each under a hard placement blockage: no cell may stand there, as the
# floorplan meant, and the channels keep their wires only. The rows carry no
# cell, tap or rail and draw nothing in the GDS.
#
# Called after the last legality check and before the database is written.

proc add_channel_rows {} {
  set block [ord::get_db_block]
  set rows [$block getRows]
  if {[llength $rows] == 0} {
    fail_flow "channel rows: the core has no rows"
  }
  set site [[lindex $rows 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set core [$block getCoreArea]

  set have [dict create]
  foreach row $rows {
    if {[$row getSite] ne $site} {
      fail_flow "channel rows: row [$row getName] has another site"
    }
    dict set have [lindex [$row getOrigin] 1] [$row getOrient]
  }
  # Orientation follows the row's index from the core's foot, as the
  # floorplan's rows do.
  dict for {y orient} $have {
    set want [expr {(($y - [$core yMin]) / $row_height) % 2 ? "MX" : "R0"}]
    if {$orient ne $want} {
      fail_flow "channel rows: row at $y is $orient, the alternation gives $want"
    }
  }

  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend slices [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set slices [lsort -integer -index 0 $slices]

  set added 0
  set heights 0
  for {set y [$core yMin]} {$y + $row_height <= [$core yMax]} {incr y $row_height} {
    if {[dict exists $have $y]} {
      continue
    }
    incr heights
    set orient [expr {(($y - [$core yMin]) / $row_height) % 2 ? "MX" : "R0"}]
    set spans {}
    set x [$core xMin]
    foreach slice $slices {
      lassign $slice x0 y0 x1 y1
      if {$y + $row_height <= $y0 || $y >= $y1} {
        continue
      }
      if {$x0 > $x} {
        lappend spans [list $x $x0]
      }
      set x [expr {max($x, $x1)}]
    }
    if {$x < [$core xMax]} {
      lappend spans [list $x [$core xMax]]
    }
    foreach span $spans {
      lassign $span x0 x1
      set x0 [expr {[$core xMin] + (($x0 - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
      set count [expr {($x1 - $x0) / $site_width}]
      if {$count <= 0} {
        continue
      }
      set x1 [expr {$x0 + $count * $site_width}]
      odb::dbRow_create $block CHANNEL_ROW_$added $site $x0 $y $orient HORIZONTAL $count $site_width
      odb::dbBlockage_create $block $x0 $y $x1 [expr {$y + $row_height}]
      incr added
    }
  }

  # Every height now has a row, and every placed cell stands on rows of the
  # floorplan, none on a new one.
  set heights_now [dict create]
  foreach row [$block getRows] {
    dict set heights_now [lindex [$row getOrigin] 1] 1
  }
  set expected [expr {([$core yMax] - [$core yMin]) / $row_height}]
  if {[dict size $heights_now] != $expected} {
    fail_flow "channel rows: [dict size $heights_now] row heights, the core has $expected"
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      if {![dict exists $have $y]} {
        fail_flow "channel rows: [$inst getName] stands at a height that had no row"
      }
    }
  }
  puts "channel rows: $added rows at $heights heights, each under a hard placement blockage"
}
