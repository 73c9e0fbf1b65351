# Slice views for the top: LEF abstract and the timing model of one corner

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set results $::env(RESULTS_DIR)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
source $flow_dir/common/corners.tcl
source $flow_dir/common/checks.tcl
set_thread_count $::env(THREADS)

read_db $results/$::env(VIEW_SOURCE).odb
read_corner_libraries $corner

# A routed slice is timed on its tree and extracted wires, a placed one on
# ideal clocks and estimated wires.
set routed [string match 6_* $::env(VIEW_SOURCE)]
if {$routed} {
  set ::clock_tree_built 1
}
read_constraints $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

set name [string tolower $corner]
write_timing_model -library_name mre_slice_$name -cell_name mre_slice $views/mre_slice_$name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/mre_slice.lef

  # The writer bloats the obstructions 23 nm past the outline, where they
  # cover the edge pins whole and short every wire into them. They are
  # clipped to the outline.
  set file [open $views/mre_slice.lef]
  set lines [split [read $file] "\n"]
  close $file
  set width ""
  set height ""
  set in_obstruction 0
  set clipped 0
  set out {}
  foreach line $lines {
    regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    }
    if {$in_obstruction && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> head x0 y0 x1 y1]} {
      set box [list [expr {max($x0, 0)}] [expr {max($y0, 0)}] [expr {min($x1, $width)}] [expr {min($y1, $height)}]]
      if {$box ne [list $x0 $y0 $x1 $y1]} {
        incr clipped
      }
      set line "$head[join $box { }] ;"
    }
    lappend out $line
  }
  if {$width eq ""} {
    fail_flow "the slice abstract has no SIZE"
  }
  set file [open $views/mre_slice.lef w]
  puts -nonewline $file [join $out "\n"]
  close $file
  puts "abstract: $clipped obstructions clipped to $width x $height um"
}

# Timing of the extracted slice at this corner
if {$routed} {
  source $flow_dir/common/timing_report.tcl
  report_stage_timing $results/$::env(VIEW_SOURCE)_timing_$name.rpt
  if {$corner eq "SS"} {
    write_spef $views/mre_slice.spef
  }
}
