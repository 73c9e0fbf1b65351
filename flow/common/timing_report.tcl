# Setup and hold at each loaded corner, with area and cell count, into one report

proc report_stage_timing {file_name} {
  set report [open $file_name w]
  foreach scene [sta::scenes] {
    set name [$scene name]
    set tns [total_negative_slack -max -corner $name]
    puts $report [format "%s setup_wns %.1f setup_tns %.1f hold_wns %.1f" $name \
      [worst_slack -max -corner $name] $tns [worst_slack -min -corner $name]]
  }
  with_output_to_variable area { report_design_area }
  puts $report [string trim $area]
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
      incr cells
    }
  }
  puts $report "instances $cells"
  close $report
  set report [open $file_name]
  puts [read $report]
  close $report
}
