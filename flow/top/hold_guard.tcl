# Hold guard after the top's timing ECO, at FF alone, as sign-off times it
# Each hold path under the guard gets the cells that the ECO took to SLVT back
# to LVT, one at a time from its start, until it clears the guard or has none
# left. A cell keeps its footprint and pins in another Vt, so no wire changes.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set results $::env(RESULTS_DIR)
source $flow_dir/common/corners.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/top/settings.tcl
set_thread_count $::env(THREADS)

if {$eco_hold_guard eq ""} {
  file copy -force $results/5_eco.odb $results/5_guard.odb
  set file [open $results/5_guard_restored.rpt w]
  close $file
  puts "hold guard: none for this top"
  exit
}

read_corner_libraries FF
read_liberty $::env(SLICE_FAST_LIB)
read_db $results/5_eco.odb
# The wires come first and the constraints after them, as at sign-off: the
# input budgets count from the mean clock arrival, which the constraints fix as
# they are read. Read before the wires, they put cpy_ready[4]'s reference
# register 22 ps later at FF than sign-off did (1.1 GHz grade).
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
suppress_message STA 3793
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
if {![file exists $results/5_eco_cells.rpt]} {
  fail_flow "a hold guard is set, and the timing ECO left no list of its cells"
}
set file [open $results/5_eco_cells.rpt]
set swapped [split [string trim [read $file]] "\n"]
close $file
set before [worst_slack -min]
puts [format "hold guard: %s ps, hold %.1f ps at FF before" $eco_hold_guard $before]

set restored {}
foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $eco_hold_guard] {
  set endpoint [get_property $path endpoint]
  foreach point [get_property $path points] {
    if {![regexp {^(.*)/[^/]+$} [get_full_name [get_property $point pin]] -> name]} {
      continue
    }
    if {$name ni $swapped || $name in $restored} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![regexp {^(\w+_ASAP7_75t)_SL$} [[$inst getMaster] getName] -> stem]} {
      continue
    }
    $inst swapMaster [$db findMaster ${stem}_L]
    lappend restored $name
    set slack [get_property [lindex [find_timing_paths -path_delay min -to $endpoint] 0] slack]
    puts [format "hold guard: %s back to LVT, %s at %.1f ps" $name [get_full_name $endpoint] $slack]
    if {$slack >= $eco_hold_guard} {
      break
    }
  }
}
set after [worst_slack -min]
puts [format "hold guard: %d cells back to LVT, hold %.1f ps at FF after" [llength $restored] $after]
if {$after < $before} {
  fail_flow [format "the hold guard took hold from %.1f to %.1f ps at FF" $before $after]
}
set file [open $results/5_guard_restored.rpt w]
puts $file [join $restored "\n"]
close $file
write_db $results/5_guard.odb
