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
