# Lane channel congestion, from the router's guides or from routed wires

# Channel boxes in database units, lane 0 first: from each lane's LAG-member
# macro to its DF macro, over the macros' height.
proc lane_channels {} {
  global member_pattern df_pattern
  set block [ord::get_db_block]
  set members {}
  set dfs {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    if {[string match -nocase $member_pattern [$inst getName]]} {
      lappend members $inst
    } elseif {[string match -nocase $df_pattern [$inst getName]]} {
      lappend dfs $inst
    }
  }
  set by_name {apply {{a b} {string compare [$a getName] [$b getName]}}}
  set members [lsort -command $by_name $members]
  set dfs [lsort -command $by_name $dfs]

  set channels {}
  foreach member $members df $dfs {
    set member_box [$member getBBox]
    set df_box [$df getBBox]
    lappend channels [list [$member_box xMax] [$member_box yMin] [$df_box xMin] [$member_box yMax]]
  }
  return $channels
}

# The router's guides are read as its congestion map: a guide one gcell wide
# that runs along its layer's direction uses one track on every gcell edge it
# crosses. Usage is counted on the edges inside each lane channel against the
# tracks of that layer, with no allowance for the supply straps.
proc report_channel_guides {guide_name report_name} {
  set tech [ord::get_db_tech]
  set channels [lane_channels]

  set guides {}
  set gcell 0
  set guide_file [open $guide_name]
  while {[gets $guide_file line] >= 0} {
    if {[llength $line] != 5} {
      continue
    }
    lappend guides $line
    lassign $line x0 y0 x1 y1
    set size [expr {min($x1 - $x0, $y1 - $y0)}]
    if {$gcell == 0 || $size < $gcell} {
      set gcell $size
    }
  }
  close $guide_file

  set usage [dict create]
  foreach guide $guides {
    lassign $guide x0 y0 x1 y1 layer_name
    set vertical [expr {[[$tech findLayer $layer_name] getDirection] eq "VERTICAL"}]
    if {$vertical && $x1 - $x0 == $gcell && $y1 - $y0 > $gcell} {
      for {set y [expr {$y0 + $gcell}]} {$y < $y1} {incr y $gcell} {
        dict incr usage "$layer_name $x0 $y"
      }
    } elseif {!$vertical && $y1 - $y0 == $gcell && $x1 - $x0 > $gcell} {
      for {set x [expr {$x0 + $gcell}]} {$x < $x1} {incr x $gcell} {
        dict incr usage "$layer_name $x $y0"
      }
    }
  }

  set congestion_file [open $report_name w]
  puts $congestion_file "lane layer tracks_per_edge edges mean_usage_pct max_usage_pct edges_over_100"
  foreach channel $channels lane [lsearch -all $channels *] {
    lassign $channel cx0 cy0 cx1 cy1
    foreach layer_name {M2 M3 M4 M5 M6} {
      set tracks [expr {double($gcell) / [[$tech findLayer $layer_name] getPitch]}]
      set edges 0
      set total 0
      set peak 0
      set over 0
      for {set x [expr {($cx0 / $gcell) * $gcell}]} {$x < $cx1} {incr x $gcell} {
        for {set y [expr {($cy0 / $gcell) * $gcell}]} {$y < $cy1} {incr y $gcell} {
          if {$x < $cx0 || $y < $cy0 || $x + $gcell > $cx1} {
            continue
          }
          incr edges
          set value [expr {[dict exists $usage "$layer_name $x $y"] ? [dict get $usage "$layer_name $x $y"] : 0}]
          incr total $value
          set peak [expr {max($peak, $value)}]
          if {$value > $tracks} {
            incr over
          }
        }
      }
      puts $congestion_file [format "%d %s %.1f %d %.1f %.1f %d" $lane $layer_name $tracks $edges \
        [expr {100.0 * $total / max(1, $edges) / $tracks}] [expr {100.0 * $peak / $tracks}] $over]
    }
  }
  close $congestion_file
}

# After detailed routing: the signal wire on each layer inside a channel, as a
# share of the tracks that cross it, read from the routed DEF. Supply straps
# are special wires and are left out, as in the guide count.
proc report_channel_wires {def_name report_name} {
  set tech [ord::get_db_tech]
  set channels [lane_channels]
  set layers {M1 M2 M3 M4 M5 M6}
  set length [dict create]

  set def_file [open $def_name]
  set in_nets 0
  while {[gets $def_file line] >= 0} {
    if {[regexp {^NETS } $line]} {
      set in_nets 1
      continue
    }
    if {!$in_nets} {
      continue
    }
    if {[regexp {^END NETS} $line]} {
      break
    }
    if {![regexp {(?:ROUTED|NEW)\s+(M\d)\s+(.*)$} $line -> layer_name rest]} {
      continue
    }
    set points [regexp -all -inline {\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)} $rest]
    if {[llength $points] < 6} {
      continue
    }
    lassign $points -> x0 y0 -> x1 y1
    if {$x1 eq "*"} {
      set x1 $x0
    }
    if {$y1 eq "*"} {
      set y1 $y0
    }
    foreach channel $channels lane [lsearch -all $channels *] {
      lassign $channel cx0 cy0 cx1 cy1
      if {$x0 == $x1 && $x0 >= $cx0 && $x0 <= $cx1} {
        set inside [expr {min(max($y0, $y1), $cy1) - max(min($y0, $y1), $cy0)}]
      } elseif {$y0 == $y1 && $y0 >= $cy0 && $y0 <= $cy1} {
        set inside [expr {min(max($x0, $x1), $cx1) - max(min($x0, $x1), $cx0)}]
      } else {
        continue
      }
      if {$inside > 0} {
        dict incr length "$lane $layer_name" $inside
      }
    }
  }
  close $def_file

  set congestion_file [open $report_name w]
  puts $congestion_file "lane layer wire_um track_um usage_pct"
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach channel $channels lane [lsearch -all $channels *] {
    lassign $channel cx0 cy0 cx1 cy1
    foreach layer_name $layers {
      set layer [$tech findLayer $layer_name]
      set pitch [$layer getPitch]
      if {[$layer getDirection] eq "VERTICAL"} {
        set tracks [expr {($cx1 - $cx0) / double($pitch)}]
        set span [expr {$cy1 - $cy0}]
      } else {
        set tracks [expr {($cy1 - $cy0) / double($pitch)}]
        set span [expr {$cx1 - $cx0}]
      }
      set used [expr {[dict exists $length "$lane $layer_name"] ? [dict get $length "$lane $layer_name"] : 0}]
      set capacity [expr {$tracks * $span}]
      puts $congestion_file [format "%d %s %.1f %.1f %.1f" $lane $layer_name [expr {double($used) / $dbu}] \
        [expr {$capacity / $dbu}] [expr {100.0 * $used / $capacity}]]
    }
  }
  close $congestion_file
}
