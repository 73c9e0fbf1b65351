# Clock balance of the routed top at one corner, with that corner alone loaded as sign-off times it

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set results $::env(RESULTS_DIR)
set corner $::env(LATENCY_CORNER)
source $flow_dir/common/corners.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/top/settings.tcl
set_thread_count $::env(THREADS)

read_corner_libraries $corner
read_liberty $::env(SLICE_CORNER_LIB)
read_db $results/6_final.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
suppress_message STA 3793
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set slice_pins [get_pins -of_objects [get_cells -filter "ref_name == $slice_master"] -filter "name == clk"]
set own_pins {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {![get_property [$pin instance] is_macro]} {
    lappend own_pins $pin
  }
}
set trunk [mean_arrival $slice_pins]
set slice_side [expr {$trunk + [dict get $slice_clock_arrival $corner]}]
set own_side [mean_arrival $own_pins]
set gap [expr {$slice_side - $own_side}]

set name [string tolower $corner]
set file [open $results/6_final_balance_$name.rpt w]
puts $file [format "corner %s\nslice_clock_pins_ps %.1f\nslice_registers_ps %.1f\nown_registers_ps %.1f\ngap_ps %.1f" \
  $corner $trunk $slice_side $own_side $gap]
close $file
puts [format "balance %s: slice clock pins %.1f ps, slice registers %.1f ps, own registers %.1f ps, gap %.1f ps" \
  $corner $trunk $slice_side $own_side $gap]

set stage_name 6_final_$name
set corner_label $name
source $flow_dir/top/report.tcl
