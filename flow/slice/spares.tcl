# Slice spare groups: two at the CTRL register, one at each lane's member pick,
# and a grid over the standard-cell area for the rest

# Grid pitch, and how far a grid point may be from its group, in um
# Columns 20 um apart put three over the lanes' channel between the memories.
set spare_pitch_x 20.0
set spare_pitch_y 36.0
set spare_keep_apart 15.0
set spare_grid_reach 6.0

set block [ord::get_db_block]
start_spare_groups
set clock_net [[$block findBTerm clk] getNet]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

# CTRL takes two groups, since a change of its bits needs an AO22 for the
# write and another for the read.
# A slice may name its CTRL flops exactly, where the released patterns also
# take the discard counter.
set ctrl_patterns {u_regs.enable* u_regs.discard* u_regs.prune*}
if {[info exists ::env(SPARE_CTRL_FLOPS)] && $::env(SPARE_CTRL_FLOPS) ne ""} {
  set ctrl_patterns $::env(SPARE_CTRL_FLOPS)
}
lassign [spare_centre $ctrl_patterns] ctrl_x ctrl_y
set targets [list spare_ctrl0 $ctrl_x $ctrl_y spare_ctrl1 $ctrl_x $ctrl_y]
set lanes [llength [lsearch -all -inline [lmap inst [$block getInsts] {$inst getName}] {*g_lane*.u_lane.u_member.u_macro}]]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set lane_name "g_lane\\\[$lane\\\].u_lane"
  set pick_flops [lmap flop {s3_valid s3_lag s3_fire s3_entry_own copy_emit} {string cat $lane_name . $flop *}]
  lassign [spare_centre $pick_flops] lane_x lane_y
  lappend targets spare_lane$lane $lane_x $lane_y

  # A pick flop farther than the reach from every target so far takes a group
  # of its own, where a slice asks for it. In the three-lane slice lane 0's
  # copy_emit flop stands by the output strip, about 90 um south of the rest
  # of its pick, so the lane's centre lies far from both.
  if {[info exists ::env(SPARE_PICK_REACH)] && $::env(SPARE_PICK_REACH) ne ""} {
    foreach flop $pick_flops {
      lassign [spare_centre [list $flop]] flop_x flop_y
      set near 0
      foreach {name target_x target_y} $targets {
        if {hypot($flop_x - $target_x, $flop_y - $target_y) <= $::env(SPARE_PICK_REACH)} {
          set near 1
        }
      }
      if {!$near} {
        lappend targets spare_lane${lane}_[string trimright [lindex [split $flop .] end] *] $flop_x $flop_y
      }
    }
  }
}

# Grid points on rows and away from the targets above
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set columns [expr {max(1, round(($core_x1 - $core_x0) / $spare_pitch_x))}]
set rows [expr {max(1, round(($core_y1 - $core_y0) / $spare_pitch_y))}]
set column_step [expr {($core_x1 - $core_x0) / $columns}]
set row_step [expr {($core_y1 - $core_y0) / $rows}]
set index 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_x0 + ($column + 0.5) * $column_step}]
    set y [expr {$core_y0 + ($row + 0.5) * $row_step}]
    set near 0
    foreach {name target_x target_y} $targets {
      if {hypot($x - $target_x, $y - $target_y) < $spare_keep_apart} {
        set near 1
      }
    }
    if {!$near && [spare_site_free_near $x $y $spare_grid_reach]} {
      lappend targets [format spare_g%02d $index] $x $y
      incr index
    }
  }
}

foreach {name x y} $targets {
  add_spare_group $name $x $y $clock_net
}
write_spare_report $results/3_spares.rpt
