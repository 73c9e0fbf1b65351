name,figure,value
mre_slice,bench_intake_per_kcycle,1000
mre_slice,bench_lag4_intake_per_kcycle,500
mre_slice,bench_lane_copies_per_kcycle,1000
mre_slice,bench_latency_cycles,12
mre_slice,cell_area_um2,2513.01
mre_slice,core_area_um2,22290.4
mre_slice,die_area_um2,22290.4
mre_slice,excepted_endpoints,0
mre_slice,exceptions,2
mre_slice,hold_slack_ns,0.019815
mre_slice,period_ns,1
mre_slice,power_mw,46.4065
mre_slice,setup_slack_ns,0.01711
mre_slice,synth_cells,11002
mre_slice,timed_endpoints,15326
mre_slice,wire_length_um,194621
mre_top,bench_intake_per_kcycle,1000
mre_top,bench_lag4_intake_per_kcycle,500
mre_top,bench_lane_copies_per_kcycle,1000
mre_top,bench_latency_cycles,12
mre_top,cell_area_um2,1215.83
mre_top,core_area_um2,212363
mre_top,die_area_um2,212804
mre_top,excepted_endpoints,380
mre_top,exceptions,12
mre_top,hold_slack_ns,0.010112
mre_top,max_delays_ns,1
mre_top,period_ns,1
mre_top,power_mw,374.252
mre_top,setup_slack_ns,0.049447
mre_top,synth_cells,2458
mre_top,timed_endpoints,7698
mre_top,wire_length_um,286299
