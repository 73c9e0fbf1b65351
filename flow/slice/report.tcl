# Slice placement reports: timing at the slow corner, area, and a global route for congestion

estimate_parasitics -placement
report_checks -path_delay max -group_path_count $report_paths -format summary > $results/3_place_worst_paths.rpt
report_checks -path_delay max -from [all_registers -clock_pins] -group_path_count $report_paths -format summary > $results/3_place_worst_register_paths.rpt
report_checks -path_delay max -from [all_inputs] -group_path_count $report_paths -format summary > $results/3_place_worst_input_paths.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $results/3_place_setup_paths.rpt
report_wns -digits 1 > $results/3_place_timing.rpt
report_tns -digits 1 >> $results/3_place_timing.rpt
report_design_area >> $results/3_place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/3_place_electrical.rpt

global_route -allow_congestion -verbose -guide_file $results/3_place.guide -congestion_report_file $results/3_place_congestion.rpt

# Lane channel congestion
# The router's guides are read as its congestion map: a guide one gcell wide
# that runs along its layer's direction uses one track on every gcell edge it
# crosses. Usage is counted on the edges inside each lane channel against the
# tracks of that layer, with no allowance for the supply straps.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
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

set guides {}
set gcell 0
set guide_file [open $results/3_place.guide]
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

set congestion_file [open $results/3_place_channels.rpt w]
puts $congestion_file "lane layer tracks_per_edge edges mean_usage_pct max_usage_pct edges_over_100"
foreach channel $channels lane {0 1} {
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
