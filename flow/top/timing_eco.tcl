# Top timing ECO on the routed database: the cells of paths under the margin move to SLVT
# A cell keeps its footprint and pins in another Vt, so no wire changes.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set results $::env(RESULTS_DIR)
source $flow_dir/common/corners.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/top/corners.tcl
set_thread_count $::env(THREADS)

if {$eco_vt_margin eq ""} {
  file copy -force $results/5_route.odb $results/5_eco.odb
  puts "timing eco: none at this grade"
  exit
}

read_db $results/5_route.odb
read_top_corners
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
suppress_message STA 3793
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/5_eco.spef
read_spef -corner slow $results/5_eco.spef
read_spef -corner fast $results/5_eco.spef

set block [ord::get_db_block]
set db [ord::get_db]
set hold_before [worst_slack -min -corner fast]
puts [format "timing eco: before, setup %.1f ps at SS, hold %.1f ps at FF" [worst_slack -max -corner slow] $hold_before]

set swapped {}
for {set round 0} {$round < 4} {incr round} {
  set count [llength $swapped]
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 10000 -endpoint_path_count 1 \
      -slack_max $eco_vt_margin] {
    foreach point [get_property $path points] {
      if {![regexp {^(.*)/[^/]+$} [get_full_name [get_property $point pin]] -> name]} {
        continue
      }
      set inst [$block findInst $name]
      if {$inst eq "NULL" || $name in $swapped} {
        continue
      }
      if {![regexp {^(\w+_ASAP7_75t)_(R|L)$} [[$inst getMaster] getName] -> stem]} {
        continue
      }
      set faster [$db findMaster ${stem}_SL]
      if {$faster ne "NULL"} {
        $inst swapMaster $faster
        lappend swapped $name
      }
    }
  }
  puts [format "timing eco: round %d, %d cells to SLVT, setup %.1f ps at SS" $round [llength $swapped] [worst_slack -max -corner slow]]
  if {[llength $swapped] == $count} {
    break
  }
}

# Copy-ready inputs, whose top share flat timing reads against the slice's
# budget: their cells go to SLVT under a margin of their own
if {$eco_copy_ready_margin ne ""} {
  set before [llength $swapped]
  foreach path [find_timing_paths -path_delay max -corner slow -through [get_ports cpy_ready*] \
      -group_path_count 10000 -endpoint_path_count 1 -slack_max $eco_copy_ready_margin] {
    foreach point [get_property $path points] {
      if {![regexp {^(.*)/[^/]+$} [get_full_name [get_property $point pin]] -> name]} {
        continue
      }
      set inst [$block findInst $name]
      if {$inst eq "NULL" || $name in $swapped} {
        continue
      }
      if {![regexp {^(\w+_ASAP7_75t)_(R|L)$} [[$inst getMaster] getName] -> stem]} {
        continue
      }
      set faster [$db findMaster ${stem}_SL]
      if {$faster ne "NULL"} {
        $inst swapMaster $faster
        lappend swapped $name
      }
    }
  }
  puts [format "timing eco: copy-ready inputs, %d cells to SLVT" [expr {[llength $swapped] - $before}]]
}

set hold_after [worst_slack -min -corner fast]
puts [format "timing eco: after, setup %.1f ps at SS, hold %.1f ps at FF, %d cells to SLVT" \
  [worst_slack -max -corner slow] $hold_after [llength $swapped]]
if {$hold_after < 0 && $hold_after < $hold_before} {
  fail_flow [format "the timing eco took hold to %.1f ps at FF" $hold_after]
}
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end > $results/5_eco_paths.rpt
set file [open $results/5_eco_cells.rpt w]
puts $file [join $swapped "\n"]
close $file

write_db $results/5_eco.odb
