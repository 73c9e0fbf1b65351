# Slice timing ECO on the routed database: cells of setup paths under the margin move to SLVT
# A cell keeps its footprint and pins in another Vt, so no wire changes.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set results $::env(RESULTS_DIR)
source $flow_dir/common/corners.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/slice/settings.tcl
source $flow_dir/slice/channels.tcl
set_thread_count $::env(THREADS)
set margin $::env(ECO_VT_MARGIN)

read_db $results/5_route.odb
define_corners ss ff
read_corner_libraries SS ss
read_corner_libraries FF ff
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Global routing's estimate read the input ports about 20 ps better than the
# extracted wires do, so paths are judged on the extraction, with the ports'
# driving cells, as sign-off times them.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set block [ord::get_db_block]
set db [ord::get_db]
set setup_before [worst_slack -max -corner ss]
set hold_before [worst_slack -min -corner ff]
puts [format "timing eco: before, setup %.1f ps at SS, hold %.1f ps at FF" $setup_before $hold_before]

set swapped {}
for {set round 0} {$round < 4} {incr round} {
  set count [llength $swapped]
  foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 10000 -endpoint_path_count 1 \
      -slack_max $margin] {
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
  puts [format "timing eco: round %d, %d cells to SLVT, setup %.1f ps at SS" $round [llength $swapped] \
    [worst_slack -max -corner ss]]
  if {[llength $swapped] == $count} {
    break
  }
}

set setup_after [worst_slack -max -corner ss]
set hold_after [worst_slack -min -corner ff]
puts [format "timing eco: after, setup %.1f ps at SS, hold %.1f ps at FF, %d cells to SLVT" \
  $setup_after $hold_after [llength $swapped]]
if {$hold_after < 0 && $hold_after < $hold_before} {
  fail_flow [format "the timing eco took hold to %.1f ps at FF" $hold_after]
}
report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 -format end > $results/5_eco_paths.rpt
set file [open $results/5_eco_cells.rpt w]
puts $file [join $swapped "\n"]
close $file

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
write_sdc $results/6_final.sdc

report_channel_wires $results/6_final.def $results/6_final_channels.rpt
drt::check_drc -output_file $results/6_final_drc.rpt
