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
