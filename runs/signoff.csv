name,figure,value
egc,batch_cycles_vs_plan,1
egc,bench_batch_cycles,512
egc,bench_lanes,4
egc,cell_area_um2,7993.72
egc,core_area_um2,32409.2
egc,die_area_um2,33989.6
egc,excepted_endpoints,316
egc,exceptions,14
egc,hold_slack_ns,0.009061
egc,max_delays_ns,0.941
egc,period_ns,0.941
egc,power_mw,58.2286
egc,setup_slack_ns,0.021969
egc,synth_cells,39042
egc,timed_endpoints,47820
egc,wire_length_um,357878
