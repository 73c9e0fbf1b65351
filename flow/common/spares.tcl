# Spare cell groups for later metal-only changes
#
# Each group is one scan flop, two each of NAND2, NOR2 and INV, an AO22 and a
# buffer, with a tie cell that holds every logic input and the flop's D low.
# The groups stand in one row each at legal sites and are FIRM, so no later
# step moves them. The flop's clock joins the core clock net before the tree is
# built and the chains take it, so a change that uses it needs no clock or scan
# wiring. The flop is not dont_touch, because that stops the tree builder.

set spare_masters {
  flop  SDFHx1_ASAP7_75t_R
  nand0 NAND2x1_ASAP7_75t_R
  nand1 NAND2x1_ASAP7_75t_R
  nor0  NOR2x1_ASAP7_75t_R
  nor1  NOR2x1_ASAP7_75t_R
  inv0  INVx1_ASAP7_75t_R
  inv1  INVx1_ASAP7_75t_R
  ao22  AO22x1_ASAP7_75t_R
  buf   BUFx2_ASAP7_75t_R
  tie   TIELOx1_ASAP7_75t_R
}
# One free site each side keeps the group off its neighbours' pins.
set spare_gap_sites 1

# Rows as {y x0 x1 orient}, and the boxes that a group must not overlap
proc spare_rows {} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
  }
  return $rows
}

proc spare_obstacles {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} || [[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc spare_overlaps {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

# Nearest free run of WIDTH to the point, as {x y orient}
proc spare_site {x y width rows boxes reach_um} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
  set best {}
  set best_distance [expr {$reach + 1}]
  set by_distance [lsort -integer -index 0 [lmap row $rows {list [expr {abs([lindex $row 0] - $y)}] $row}]]
  foreach item $by_distance {
    set row_distance [lindex $item 0]
    if {$row_distance >= $best_distance} {
      break
    }
    lassign [lindex $item 1] row_y row_x0 row_x1 orient
    set start [expr {$row_x0 + (($x - $row_x0) / $site_width) * $site_width}]
    for {set step 0} {hypot($step * $site_width, $row_distance) < $best_distance} {incr step} {
      foreach candidate [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
        set end [expr {$candidate + $width}]
        if {$candidate < $row_x0 || $end > $row_x1} {
          continue
        }
        if {![spare_overlaps $candidate $row_y $end [expr {$row_y + $row_height}] $boxes]} {
          set best [list $candidate $row_y $orient]
          set best_distance [expr {hypot($step * $site_width, $row_distance)}]
          break
        }
      }
      if {$best ne {} && [lindex $best 1] == $row_y} {
        break
      }
    }
  }
  return $best
}

proc spare_group_width {} {
  global spare_masters spare_gap_sites
  set block [ord::get_db_block]
  set width [expr {2 * $spare_gap_sites * [[[lindex [$block getRows] 0] getSite] getWidth]}]
  foreach {role master_name} $spare_masters {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      fail_flow "spare master $master_name is missing"
    }
    incr width [$master getWidth]
  }
  return $width
}

# Whether a group fits within REACH um of (X, Y) in um
proc spare_site_free_near {x y reach} {
  global spare_rows spare_boxes
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[spare_site [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] [spare_group_width] $spare_rows $spare_boxes $reach] ne {}}]
}

# Creates and places group NAME at the free run nearest to (X, Y) in um
proc add_spare_group {name x y clock_net} {
  global spare_masters spare_rows spare_boxes spare_groups_placed
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  global spare_gap_sites
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

  set width [spare_group_width]
  set place [spare_site [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $width $spare_rows $spare_boxes 40.0]
  if {$place eq {}} {
    fail_flow [format "spare group %s: no free run of %.2f um within 40 um of (%.1f, %.1f)" $name \
      [expr {double($width) / $dbu}] $x $y]
  }
  lassign $place run_x run_y orient

  set tie_net [odb::dbNet_create $block ${name}_low]
  set cell_x [expr {$run_x + $spare_gap_sites * $site_width}]
  set cells {}
  foreach {role master_name} $spare_masters {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${name}_$role]
    $inst setOrient $orient
    $inst setLocation $cell_x $run_y
    $inst setPlacementStatus FIRM
    incr cell_x [$master getWidth]
    lappend cells $inst

    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$role eq "tie"} {
        $iterm connect $tie_net
      } elseif {$role eq "flop"} {
        if {$pin eq "CLK"} {
          $iterm connect $clock_net
        } elseif {$pin eq "D"} {
          $iterm connect $tie_net
        }
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    if {$role ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  set height [[[lindex $cells 0] getMaster] getHeight]
  lappend spare_boxes [list $run_x $run_y [expr {$run_x + $width}] [expr {$run_y + $height}]]
  lappend spare_groups_placed [list $name $x $y [expr {double($run_x) / $dbu}] [expr {double($run_y) / $dbu}] $cells]
}

proc start_spare_groups {} {
  global spare_rows spare_boxes spare_groups_placed
  set spare_rows [spare_rows]
  set spare_boxes [spare_obstacles]
  set spare_groups_placed {}
}

# Centre of the instances whose names start with one of the prefixes, in um
proc spare_centre {prefixes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string match $prefix $inst_name]} {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + 0.5 * ([$box xMin] + [$box xMax])}]
        set sum_y [expr {$sum_y + 0.5 * ([$box yMin] + [$box yMax])}]
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    fail_flow "spare target: no instance matches $prefixes"
  }
  return [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}] $count]
}

# Report of each group: its target, its place and its cells
proc write_spare_report {file_name} {
  global spare_groups_placed
  set out [open $file_name w]
  puts $out [format "%-16s %9s %9s %9s %9s  %s" group target_x target_y x y cells]
  set total 0
  foreach group $spare_groups_placed {
    lassign $group name x y run_x run_y cells
    set names [lmap inst $cells {[$inst getMaster] getName}]
    puts $out [format "%-16s %9.2f %9.2f %9.2f %9.2f  %s" $name $x $y $run_x $run_y [join $names " "]]
    incr total [llength $cells]
  }
  puts $out "groups [llength $spare_groups_placed] cells $total"
  close $out
  puts "spare groups: [llength $spare_groups_placed] groups, $total cells (report $file_name)"
}
