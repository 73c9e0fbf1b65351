name,figure,value
mre_slice,bench_intake_per_kcycle,1000
mre_slice,bench_lag4_intake_per_kcycle,500
mre_slice,bench_lane_copies_per_kcycle,1000
mre_slice,bench_latency_cycles,12
mre_slice,cell_area_um2,2470.76
mre_slice,core_area_um2,22290.4
mre_slice,die_area_um2,22290.4
mre_slice,excepted_endpoints,0
mre_slice,exceptions,2
mre_slice,hold_slack_ns,0.01567
mre_slice,period_ns,1
mre_slice,power_mw,46.4148
mre_slice,setup_slack_ns,0.031569
mre_slice,synth_cells,11002
mre_slice,timed_endpoints,15326
mre_slice,wire_length_um,192035
mre_slice_1100,bench_intake_per_kcycle,1000
mre_slice_1100,bench_lag4_intake_per_kcycle,500
mre_slice_1100,bench_lane_copies_per_kcycle,1000
mre_slice_1100,bench_latency_cycles,12
mre_slice_1100,cell_area_um2,2555.7
mre_slice_1100,core_area_um2,22290.4
mre_slice_1100,die_area_um2,22290.4
mre_slice_1100,excepted_endpoints,0
mre_slice_1100,exceptions,2
mre_slice_1100,hold_slack_ns,0.022583
mre_slice_1100,period_ns,0.909
mre_slice_1100,power_mw,50.9917
mre_slice_1100,setup_slack_ns,0.011968
mre_slice_1100,synth_cells,10938
mre_slice_1100,timed_endpoints,15326
mre_slice_1100,wire_length_um,196431
mre_slice_eco,bench_intake_per_kcycle,1000
mre_slice_eco,bench_lag4_intake_per_kcycle,500
mre_slice_eco,bench_lane_copies_per_kcycle,1000
mre_slice_eco,bench_latency_cycles,12
mre_slice_eco,bench_prune_intake_per_kcycle,1000
mre_slice_eco,bench_prune_latency_cycles,12
mre_slice_eco,bench_prune_stopped_intake_per_kcycle,1000
mre_slice_eco,cell_area_um2,2474.93
mre_slice_eco,core_area_um2,22290.4
mre_slice_eco,die_area_um2,22290.4
mre_slice_eco,eco_cells,30
mre_slice_eco,excepted_endpoints,0
mre_slice_eco,exceptions,2
mre_slice_eco,hold_slack_ns,0.015996
mre_slice_eco,period_ns,1
mre_slice_eco,power_mw,46.4181
mre_slice_eco,setup_slack_ns,0.033005
mre_slice_eco,synth_cells,11053
mre_slice_eco,timed_endpoints,15330
mre_slice_eco,wire_length_um,192878
mre_slice_l3,bench_discard_intake_per_kcycle,1000
mre_slice_l3,bench_discard_stopped_intake_per_kcycle,1000
mre_slice_l3,bench_intake_per_kcycle,1000
mre_slice_l3,bench_lag4_intake_per_kcycle,500
mre_slice_l3,bench_lane_copies_16_per_kcycle,833
mre_slice_l3,bench_lane_copies_per_kcycle,1000
mre_slice_l3,bench_lane_copies_start0_per_kcycle,1000
mre_slice_l3,bench_lane_copies_start1_per_kcycle,1000
mre_slice_l3,bench_lane_copies_start2_per_kcycle,1000
mre_slice_l3,bench_lane_copies_start3_per_kcycle,1000
mre_slice_l3,bench_latency_cycles,12
mre_slice_l3,bench_prune_intake_per_kcycle,1000
mre_slice_l3,bench_prune_latency_cycles,12
mre_slice_l3,bench_prune_stopped_intake_per_kcycle,1000
mre_slice_l3,cell_area_um2,2795.15
mre_slice_l3,core_area_um2,28128.1
mre_slice_l3,die_area_um2,28128.1
mre_slice_l3,excepted_endpoints,0
mre_slice_l3,exceptions,2
mre_slice_l3,hold_slack_ns,0.018122
mre_slice_l3,period_ns,1
mre_slice_l3,power_mw,31.5786
mre_slice_l3,setup_slack_ns,0.025643
mre_slice_l3,synth_cells,12425
mre_slice_l3,timed_endpoints,16276
mre_slice_l3,wire_length_um,256622
mre_slice_metal,bench_intake_per_kcycle,1000
mre_slice_metal,bench_lag4_intake_per_kcycle,500
mre_slice_metal,bench_lane_copies_per_kcycle,1000
mre_slice_metal,bench_latency_cycles,12
mre_slice_metal,bench_prune_intake_per_kcycle,1000
mre_slice_metal,bench_prune_latency_cycles,12
mre_slice_metal,bench_prune_stopped_intake_per_kcycle,1000
mre_slice_metal,cell_area_um2,2539.79
mre_slice_metal,core_area_um2,22290.4
mre_slice_metal,die_area_um2,22290.4
mre_slice_metal,eco_cells,0
mre_slice_metal,excepted_endpoints,0
mre_slice_metal,exceptions,2
mre_slice_metal,hold_slack_ns,0.017166
mre_slice_metal,period_ns,1
mre_slice_metal,power_mw,46.6011
mre_slice_metal,setup_slack_ns,0.030431
mre_slice_metal,synth_cells,11321
mre_slice_metal,timed_endpoints,15368
mre_slice_metal,wire_length_um,195973
mre_slice_power,bench_discard_intake_per_kcycle,1000
mre_slice_power,bench_discard_stopped_intake_per_kcycle,1000
mre_slice_power,bench_intake_per_kcycle,1000
mre_slice_power,bench_lag4_intake_per_kcycle,500
mre_slice_power,bench_lane_copies_per_kcycle,1000
mre_slice_power,bench_latency_cycles,12
mre_slice_power,bench_prune_intake_per_kcycle,1000
mre_slice_power,bench_prune_latency_cycles,12
mre_slice_power,bench_prune_stopped_intake_per_kcycle,1000
mre_slice_power,cell_area_um2,2493.46
mre_slice_power,core_area_um2,22290.4
mre_slice_power,die_area_um2,22290.4
mre_slice_power,excepted_endpoints,0
mre_slice_power,exceptions,2
mre_slice_power,hold_slack_ns,0.019776
mre_slice_power,period_ns,1
mre_slice_power,power_mw,25.169
mre_slice_power,setup_slack_ns,0.017606
mre_slice_power,synth_cells,10622
mre_slice_power,timed_endpoints,15400
mre_slice_power,wire_length_um,202186
mre_slice_spare,bench_intake_per_kcycle,1000
mre_slice_spare,bench_lag4_intake_per_kcycle,500
mre_slice_spare,bench_lane_copies_per_kcycle,1000
mre_slice_spare,bench_latency_cycles,12
mre_slice_spare,bench_prune_intake_per_kcycle,1000
mre_slice_spare,bench_prune_latency_cycles,12
mre_slice_spare,bench_prune_stopped_intake_per_kcycle,1000
mre_slice_spare,cell_area_um2,2539.79
mre_slice_spare,core_area_um2,22290.4
mre_slice_spare,die_area_um2,22290.4
mre_slice_spare,excepted_endpoints,0
mre_slice_spare,exceptions,2
mre_slice_spare,hold_slack_ns,0.016063
mre_slice_spare,period_ns,1
mre_slice_spare,power_mw,46.6008
mre_slice_spare,setup_slack_ns,0.030969
mre_slice_spare,synth_cells,11053
mre_slice_spare,timed_endpoints,15366
mre_slice_spare,wire_length_um,195584
mre_top,bench_intake_per_kcycle,1000
mre_top,bench_lag4_intake_per_kcycle,500
mre_top,bench_lane_copies_per_kcycle,1000
mre_top,bench_latency_cycles,12
mre_top,cell_area_um2,1061.45
mre_top,core_area_um2,212363
mre_top,die_area_um2,212804
mre_top,excepted_endpoints,380
mre_top,exceptions,12
mre_top,hold_slack_ns,0.009592
mre_top,max_delays_ns,1
mre_top,period_ns,1
mre_top,power_mw,374.503
mre_top,setup_slack_ns,0.0492
mre_top,synth_cells,2458
mre_top,timed_endpoints,7698
mre_top,wire_length_um,282163
mre_top_1100,bench_intake_per_kcycle,1000
mre_top_1100,bench_lag4_intake_per_kcycle,500
mre_top_1100,bench_lane_copies_per_kcycle,1000
mre_top_1100,bench_latency_cycles,12
mre_top_1100,cell_area_um2,1181.17
mre_top_1100,core_area_um2,212363
mre_top_1100,die_area_um2,212804
mre_top_1100,excepted_endpoints,380
mre_top_1100,exceptions,12
mre_top_1100,hold_slack_ns,0.002564
mre_top_1100,max_delays_ns,0.909
mre_top_1100,period_ns,0.909
mre_top_1100,power_mw,411.304
mre_top_1100,setup_slack_ns,0.004523
mre_top_1100,synth_cells,2472
mre_top_1100,timed_endpoints,7698
mre_top_1100,wire_length_um,284099
mre_top_eco,bench_intake_per_kcycle,1000
mre_top_eco,bench_lag4_intake_per_kcycle,500
mre_top_eco,bench_lane_copies_per_kcycle,1000
mre_top_eco,bench_latency_cycles,12
mre_top_eco,bench_prune_intake_per_kcycle,1000
mre_top_eco,bench_prune_latency_cycles,12
mre_top_eco,bench_prune_stopped_intake_per_kcycle,1000
mre_top_eco,cell_area_um2,1061.45
mre_top_eco,core_area_um2,212363
mre_top_eco,die_area_um2,212804
mre_top_eco,eco_cells,0
mre_top_eco,excepted_endpoints,380
mre_top_eco,exceptions,12
mre_top_eco,hold_slack_ns,0.009592
mre_top_eco,max_delays_ns,1
mre_top_eco,period_ns,1
mre_top_eco,power_mw,374.529
mre_top_eco,setup_slack_ns,0.049155
mre_top_eco,synth_cells,2458
mre_top_eco,timed_endpoints,7698
mre_top_eco,wire_length_um,282163
mre_top_l3,bench_discard_intake_per_kcycle,1000
mre_top_l3,bench_discard_stopped_intake_per_kcycle,1000
mre_top_l3,bench_intake_per_kcycle,1000
mre_top_l3,bench_lag4_intake_per_kcycle,500
mre_top_l3,bench_lane_copies_16_per_kcycle,833
mre_top_l3,bench_lane_copies_per_kcycle,1000
mre_top_l3,bench_lane_copies_start0_per_kcycle,1000
mre_top_l3,bench_lane_copies_start1_per_kcycle,1000
mre_top_l3,bench_lane_copies_start2_per_kcycle,1000
mre_top_l3,bench_lane_copies_start3_per_kcycle,1000
mre_top_l3,bench_latency_cycles,12
mre_top_l3,bench_prune_intake_per_kcycle,1000
mre_top_l3,bench_prune_latency_cycles,12
mre_top_l3,bench_prune_stopped_intake_per_kcycle,1000
mre_top_l3,cell_area_um2,1348.13
mre_top_l3,core_area_um2,263259
mre_top_l3,die_area_um2,263745
mre_top_l3,excepted_endpoints,384
mre_top_l3,exceptions,12
mre_top_l3,hold_slack_ns,0.013747
mre_top_l3,max_delays_ns,1
mre_top_l3,period_ns,1
mre_top_l3,power_mw,256.113
mre_top_l3,setup_slack_ns,0.046446
mre_top_l3,synth_cells,2310
mre_top_l3,timed_endpoints,8618
mre_top_l3,wire_length_um,328548
mre_top_metal,bench_intake_per_kcycle,1000
mre_top_metal,bench_lag4_intake_per_kcycle,500
mre_top_metal,bench_lane_copies_per_kcycle,1000
mre_top_metal,bench_latency_cycles,12
mre_top_metal,bench_prune_intake_per_kcycle,1000
mre_top_metal,bench_prune_latency_cycles,12
mre_top_metal,bench_prune_stopped_intake_per_kcycle,1000
mre_top_metal,cell_area_um2,1071.41
mre_top_metal,core_area_um2,212363
mre_top_metal,die_area_um2,212804
mre_top_metal,eco_cells,0
mre_top_metal,excepted_endpoints,380
mre_top_metal,exceptions,12
mre_top_metal,hold_slack_ns,0.009214
mre_top_metal,max_delays_ns,1
mre_top_metal,period_ns,1
mre_top_metal,power_mw,376.039
mre_top_metal,setup_slack_ns,0.023849
mre_top_metal,synth_cells,2458
mre_top_metal,timed_endpoints,7736
mre_top_metal,wire_length_um,285204
mre_top_power,bench_discard_intake_per_kcycle,1000
mre_top_power,bench_discard_stopped_intake_per_kcycle,1000
mre_top_power,bench_intake_per_kcycle,1000
mre_top_power,bench_lag4_intake_per_kcycle,500
mre_top_power,bench_lane_copies_per_kcycle,1000
mre_top_power,bench_latency_cycles,12
mre_top_power,bench_prune_intake_per_kcycle,1000
mre_top_power,bench_prune_latency_cycles,12
mre_top_power,bench_prune_stopped_intake_per_kcycle,1000
mre_top_power,cell_area_um2,1271.58
mre_top_power,core_area_um2,212363
mre_top_power,die_area_um2,212804
mre_top_power,excepted_endpoints,384
mre_top_power,exceptions,12
mre_top_power,hold_slack_ns,0.02
mre_top_power,max_delays_ns,1
mre_top_power,period_ns,1
mre_top_power,power_mw,204.536
mre_top_power,setup_slack_ns,0.062654
mre_top_power,synth_cells,2309
mre_top_power,timed_endpoints,7750
mre_top_power,wire_length_um,293473
mre_top_spare,bench_intake_per_kcycle,1000
mre_top_spare,bench_lag4_intake_per_kcycle,500
mre_top_spare,bench_lane_copies_per_kcycle,1000
mre_top_spare,bench_latency_cycles,12
mre_top_spare,bench_prune_intake_per_kcycle,1000
mre_top_spare,bench_prune_latency_cycles,12
mre_top_spare,bench_prune_stopped_intake_per_kcycle,1000
mre_top_spare,cell_area_um2,1071.41
mre_top_spare,core_area_um2,212363
mre_top_spare,die_area_um2,212804
mre_top_spare,excepted_endpoints,380
mre_top_spare,exceptions,12
mre_top_spare,hold_slack_ns,0.009214
mre_top_spare,max_delays_ns,1
mre_top_spare,period_ns,1
mre_top_spare,power_mw,376.036
mre_top_spare,setup_slack_ns,0.023849
mre_top_spare,synth_cells,2458
mre_top_spare,timed_endpoints,7736
mre_top_spare,wire_length_um,285204
