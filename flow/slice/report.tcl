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
source $flow_dir/slice/channels.tcl
report_channel_guides $results/3_place.guide $results/3_place_channels.rpt
