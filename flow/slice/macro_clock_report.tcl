# Memory clock pins of a slice at one corner: arrival and slew at each macro
# and memory gate pin, hold buffers in front of the macro inputs, and the
# worst paths into the memory gates' enables

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/corners.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/slice/settings.tcl
set_thread_count $::env(THREADS)

set corner $::env(REPORT_CORNER)
read_db $::env(REPORT_DB)
read_corner_libraries $corner
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {[string match *6_final* $::env(REPORT_DB)]} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set report [open $::env(REPORT_FILE) w]
puts $report "corner $corner, [file tail $::env(REPORT_DB)]"
puts $report [format "%-36s %9s %8s %8s %8s %8s %6s %9s" macro arrival pin_slew gate_slew out_slew hold_buf \
  inputs min_hold]

# Hold buffers count along each input's chain of buffers named by hold repair
set total_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set buffers {}
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq $macro_clock_pin} {
      continue
    }
    incr inputs
    set net [$iterm getNet]
    while {1} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || ![string match hold* [$driver getName]]} {
        break
      }
      dict set buffers [$driver getName] 1
      set net [[$driver findITerm A] getNet]
    }
  }
  set count [dict size $buffers]
  incr total_buffers $count

  set pin [get_pins $name/$macro_clock_pin]
  set gate_slew "-"
  set out_slew "-"
  set gate [$block findInst [regsub {u_macro$} $name u_clock_gate/u_icg]]
  if {$gate eq "NULL"} {
    set gate [$block findInst [regsub {u_macro$} $name u_clock_gate.u_icg]]
  }
  if {$gate ne "NULL"} {
    set gate_slew [format %.1f [get_property [get_pins [$gate getName]/CLK] slew_max]]
    set out_slew [format %.1f [get_property [get_pins [$gate getName]/GCLK] slew_max]]
  }
  set paths [find_timing_paths -to [get_pins -quiet $name/* -filter "direction == input"] -path_delay min]
  set hold [expr {[llength $paths] > 0 ? [format %.1f [get_property [lindex $paths 0] slack]] : "-"}]
  puts $report [format "%-36s %7.1fps %6.1fps %8s %8s %8d %6d %7sps" $name [get_property $pin arrival_max_rise] \
    [get_property $pin slew_max] $gate_slew $out_slew $count $inputs $hold]
}
puts $report "hold buffers in front of the macro inputs: $total_buffers"

# Memory gates' enables
set enables [get_pins -quiet *u_clock_gate.u_icg/ENA]
if {[llength $enables] > 0} {
  puts $report ""
  puts $report "worst setup paths into the memory gates' enables"
  foreach path [find_timing_paths -to $enables -path_delay max -group_path_count 8 -endpoint_path_count 1] {
    puts $report [format "  %-56s %-32s %7.1fps" [get_full_name [get_property $path endpoint]] \
      [get_full_name [get_property $path startpoint]] [get_property $path slack]]
  }
}
close $report
report_worst_slack -max -digits 1 >> $::env(REPORT_FILE)
report_worst_slack -min -digits 1 >> $::env(REPORT_FILE)
