# Top reports of one stage: timing of each corner, area and electrical limits
#   stage_name names the files; parasitics are the caller's

if {![info exists stage_name]} {
  set stage_name 3_place
}
set prefix $results/$stage_name

report_checks -path_delay max -group_path_count $report_paths -format summary > ${prefix}_worst_paths.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > ${prefix}_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > ${prefix}_hold_paths.rpt
report_checks -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max 0 -format end > ${prefix}_setup_misses.rpt
report_checks -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max 0 -format end > ${prefix}_hold_misses.rpt

# Worst and total negative slack of each corner, summed from the failing endpoints
proc corner_slack {corner delay} {
  set option [expr {$corner eq "" ? {} : [list -scene $corner]}]
  with_output_to_variable text {
    report_checks -path_delay $delay {*}$option -group_path_count 100000 -endpoint_path_count 1 -format end -digits 3
  }
  set worst ""
  set total 0.0
  foreach line [split $text "\n"] {
    if {[regexp {\s(-?[0-9]+\.[0-9]+)\s+\((VIOLATED|MET)\)\s*$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
      }
    }
  }
  return [list $worst $total]
}

set corners [lmap scene [sta::scenes] {$scene name}]
if {[llength $corners] < 2} {
  set corners [list ""]
}
set timing_file [open ${prefix}_timing.rpt w]
foreach corner $corners {
  lassign [corner_slack $corner max] setup_worst setup_total
  lassign [corner_slack $corner min] hold_worst hold_total
  set label [expr {$corner ne "" ? $corner : [info exists corner_label] ? $corner_label : "slow"}]
  puts $timing_file [format "%s setup_wns %s setup_tns %.1f hold_wns %s hold_tns %.1f" \
    $label $setup_worst $setup_total $hold_worst $hold_total]
  puts [format "timing %s %s: setup worst %s total %.1f, hold worst %s total %.1f" \
    $stage_name $label $setup_worst $setup_total $hold_worst $hold_total]
}
close $timing_file
report_design_area >> ${prefix}_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt
