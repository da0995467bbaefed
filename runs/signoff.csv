name,figure,value
egc,batch_cycles_vs_plan,1
egc,bench_batch_cycles,512
egc,bench_lanes,4
egc,cell_area_um2,7496.53
egc,core_area_um2,32409.2
egc,die_area_um2,33989.6
egc,excepted_endpoints,316
egc,exceptions,14
egc,hold_slack_ns,0.008411
egc,max_delays_ns,0.941
egc,period_ns,0.941
egc,power_mw,57.6844
egc,setup_slack_ns,0.046033
egc,synth_cells,39042
egc,timed_endpoints,47820
egc,wire_length_um,363063
egc_derivative,batch_cycles_vs_plan,1
egc_derivative,bench_batch_cycles,512
egc_derivative,bench_lanes,4
egc_derivative,cell_area_um2,7377.07
egc_derivative,core_area_um2,31580.3
egc_derivative,die_area_um2,33140.7
egc_derivative,excepted_endpoints,316
egc_derivative,exceptions,14
egc_derivative,hold_slack_ns,0.010705
egc_derivative,max_delays_ns,0.941
egc_derivative,period_ns,0.941
egc_derivative,power_mw,57.0418
egc_derivative,setup_slack_ns,0.045003
egc_derivative,synth_cells,39042
egc_derivative,timed_endpoints,47820
egc_derivative,wire_length_um,368735
egc_grade1200,batch_cycles_vs_plan,1
egc_grade1200,bench_batch_cycles,512
egc_grade1200,bench_lanes,4
egc_grade1200,cell_area_um2,7441.72
egc_grade1200,core_area_um2,31580.3
egc_grade1200,die_area_um2,33140.7
egc_grade1200,excepted_endpoints,316
egc_grade1200,exceptions,14
egc_grade1200,hold_slack_ns,0.009441
egc_grade1200,max_delays_ns,0.833
egc_grade1200,period_ns,0.833
egc_grade1200,power_mw,65.4615
egc_grade1200,setup_slack_ns,0.030443
egc_grade1200,synth_cells,39225
egc_grade1200,timed_endpoints,47820
egc_grade1200,wire_length_um,392535
egc_grade1200_nonfinite,batch_cycles_vs_plan,1
egc_grade1200_nonfinite,bench_batch_cycles,512
egc_grade1200_nonfinite,bench_lanes,4
egc_grade1200_nonfinite,cell_area_um2,7488.52
egc_grade1200_nonfinite,core_area_um2,31580.3
egc_grade1200_nonfinite,die_area_um2,33140.7
egc_grade1200_nonfinite,excepted_endpoints,316
egc_grade1200_nonfinite,exceptions,14
egc_grade1200_nonfinite,hold_slack_ns,0.009441
egc_grade1200_nonfinite,max_delays_ns,0.833
egc_grade1200_nonfinite,period_ns,0.833
egc_grade1200_nonfinite,power_mw,65.3714
egc_grade1200_nonfinite,setup_slack_ns,0.017064
egc_grade1200_nonfinite,synth_cells,39311
egc_grade1200_nonfinite,timed_endpoints,47958
egc_grade1200_nonfinite,wire_length_um,397024
egc_grade1200_spare,batch_cycles_vs_plan,1
egc_grade1200_spare,bench_batch_cycles,512
egc_grade1200_spare,bench_lanes,4
egc_grade1200_spare,cell_area_um2,7414.19
egc_grade1200_spare,core_area_um2,31580.3
egc_grade1200_spare,die_area_um2,33140.7
egc_grade1200_spare,excepted_endpoints,320
egc_grade1200_spare,exceptions,14
egc_grade1200_spare,hold_slack_ns,0.005195
egc_grade1200_spare,lanes_highest,4
egc_grade1200_spare,lanes_lowest,4
egc_grade1200_spare,max_delays_ns,0.833
egc_grade1200_spare,period_ns,0.833
egc_grade1200_spare,power_mw,64.178
egc_grade1200_spare,setup_slack_ns,0.02927
egc_grade1200_spare,synth_cells,39363
egc_grade1200_spare,timed_endpoints,48052
egc_grade1200_spare,wire_length_um,379212
egc_grade1200_spare_status,batch_cycles_vs_plan,1
egc_grade1200_spare_status,bench_batch_cycles,512
egc_grade1200_spare_status,bench_lanes,4
egc_grade1200_spare_status,cell_area_um2,7414.19
egc_grade1200_spare_status,core_area_um2,31580.3
egc_grade1200_spare_status,die_area_um2,33140.7
egc_grade1200_spare_status,excepted_endpoints,320
egc_grade1200_spare_status,exceptions,14
egc_grade1200_spare_status,hold_slack_ns,0.005257
egc_grade1200_spare_status,lanes_highest,4
egc_grade1200_spare_status,lanes_lowest,4
egc_grade1200_spare_status,max_delays_ns,0.833
egc_grade1200_spare_status,period_ns,0.833
egc_grade1200_spare_status,power_mw,64.1784
egc_grade1200_spare_status,setup_slack_ns,0.02927
egc_grade1200_spare_status,synth_cells,39330
egc_grade1200_spare_status,timed_endpoints,48054
egc_grade1200_spare_status,wire_length_um,379394
egc_lanes2,batch_cycles_vs_plan,0.999023
egc_lanes2,bench_batch_cycles,1023
egc_lanes2,bench_fixed_rate_batches,10
egc_lanes2,bench_fixed_rate_from_ns,3401.2
egc_lanes2,bench_fixed_rate_to_ns,13025.8
egc_lanes2,bench_lanes,2
egc_lanes2,cell_area_um2,6926.21
egc_lanes2,core_area_um2,30572.3
egc_lanes2,die_area_um2,32108
egc_lanes2,excepted_endpoints,320
egc_lanes2,exceptions,14
egc_lanes2,hold_slack_ns,0.010204
egc_lanes2,lanes_highest,2
egc_lanes2,lanes_lowest,2
egc_lanes2,max_delays_ns,0.941
egc_lanes2,period_ns,0.941
egc_lanes2,power_mw,52.3383
egc_lanes2,setup_slack_ns,0.043487
egc_lanes2,synth_cells,34847
egc_lanes2,timed_endpoints,45902
egc_lanes2,wire_length_um,372351
egc_lanes2_status,batch_cycles_vs_plan,0.999023
egc_lanes2_status,bench_batch_cycles,1023
egc_lanes2_status,bench_fixed_rate_batches,10
egc_lanes2_status,bench_fixed_rate_from_ns,3401.2
egc_lanes2_status,bench_fixed_rate_to_ns,13025.8
egc_lanes2_status,bench_lanes,2
egc_lanes2_status,cell_area_um2,6926.21
egc_lanes2_status,core_area_um2,30572.3
egc_lanes2_status,die_area_um2,32108
egc_lanes2_status,excepted_endpoints,320
egc_lanes2_status,exceptions,14
egc_lanes2_status,hold_slack_ns,0.010204
egc_lanes2_status,lanes_highest,2
egc_lanes2_status,lanes_lowest,2
egc_lanes2_status,max_delays_ns,0.941
egc_lanes2_status,period_ns,0.941
egc_lanes2_status,power_mw,52.3384
egc_lanes2_status,setup_slack_ns,0.043487
egc_lanes2_status,synth_cells,34859
egc_lanes2_status,timed_endpoints,45904
egc_lanes2_status,wire_length_um,372388
egc_nonfinite,batch_cycles_vs_plan,1
egc_nonfinite,bench_batch_cycles,512
egc_nonfinite,bench_lanes,4
egc_nonfinite,cell_area_um2,7424.94
egc_nonfinite,core_area_um2,31580.3
egc_nonfinite,die_area_um2,33140.7
egc_nonfinite,excepted_endpoints,316
egc_nonfinite,exceptions,14
egc_nonfinite,hold_slack_ns,0.010705
egc_nonfinite,max_delays_ns,0.941
egc_nonfinite,period_ns,0.941
egc_nonfinite,power_mw,56.984
egc_nonfinite,setup_slack_ns,0.011396
egc_nonfinite,synth_cells,39128
egc_nonfinite,timed_endpoints,47958
egc_nonfinite,wire_length_um,372126
egc_spare,batch_cycles_vs_plan,1
egc_spare,bench_batch_cycles,512
egc_spare,bench_lanes,4
egc_spare,cell_area_um2,7583.71
egc_spare,core_area_um2,31580.3
egc_spare,die_area_um2,33140.7
egc_spare,excepted_endpoints,316
egc_spare,exceptions,14
egc_spare,hold_slack_ns,0.010801
egc_spare,max_delays_ns,0.941
egc_spare,period_ns,0.941
egc_spare,power_mw,58.0958
egc_spare,setup_slack_ns,0.036187
egc_spare,synth_cells,39128
egc_spare,timed_endpoints,48050
egc_spare,wire_length_um,391803
egc_spare_flag,batch_cycles_vs_plan,1
egc_spare_flag,bench_batch_cycles,512
egc_spare_flag,bench_lanes,4
egc_spare_flag,cell_area_um2,7583.71
egc_spare_flag,core_area_um2,31580.3
egc_spare_flag,die_area_um2,33140.7
egc_spare_flag,excepted_endpoints,320
egc_spare_flag,exceptions,14
egc_spare_flag,hold_slack_ns,0.010801
egc_spare_flag,max_delays_ns,0.941
egc_spare_flag,period_ns,0.941
egc_spare_flag,power_mw,57.4485
egc_spare_flag,setup_slack_ns,0.036187
egc_spare_flag,synth_cells,39156
egc_spare_flag,timed_endpoints,48052
egc_spare_flag,wire_length_um,391988
egc_spare_ports,batch_cycles_vs_plan,1
egc_spare_ports,bench_batch_cycles,512
egc_spare_ports,bench_lanes,4
egc_spare_ports,cell_area_um2,7583.71
egc_spare_ports,core_area_um2,31580.3
egc_spare_ports,die_area_um2,33140.7
egc_spare_ports,excepted_endpoints,320
egc_spare_ports,exceptions,14
egc_spare_ports,hold_slack_ns,0.010801
egc_spare_ports,max_delays_ns,0.941
egc_spare_ports,period_ns,0.941
egc_spare_ports,power_mw,57.4484
egc_spare_ports,setup_slack_ns,0.036187
egc_spare_ports,synth_cells,39080
egc_spare_ports,timed_endpoints,48052
egc_spare_ports,wire_length_um,392045
egc_spare_status,batch_cycles_vs_plan,1
egc_spare_status,bench_batch_cycles,512
egc_spare_status,bench_lanes,4
egc_spare_status,cell_area_um2,7583.71
egc_spare_status,core_area_um2,31580.3
egc_spare_status,die_area_um2,33140.7
egc_spare_status,excepted_endpoints,320
egc_spare_status,exceptions,14
egc_spare_status,hold_slack_ns,0.010801
egc_spare_status,max_delays_ns,0.941
egc_spare_status,period_ns,0.941
egc_spare_status,power_mw,57.4484
egc_spare_status,setup_slack_ns,0.036187
egc_spare_status,synth_cells,39127
egc_spare_status,timed_endpoints,48054
egc_spare_status,wire_length_um,392093
