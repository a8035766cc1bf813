name,figure,value
hodonin_roc,bench_cycles,9371
hodonin_roc,bench_lanes,32
hodonin_roc,bench_sustained_end_ns,72392
hodonin_roc,bench_sustained_start_ns,23539
hodonin_roc,bench_trigger_cycles,100
hodonin_roc,bench_trigger_latency_cycles,13
hodonin_roc,cell_area_um2,783345
hodonin_roc,core_area_um2,5.14382e+06
hodonin_roc,die_area_um2,9.04806e+06
hodonin_roc,excepted_endpoints,7038
hodonin_roc,exceptions,10
hodonin_roc,hold_slack_ns,0.049055
hodonin_roc,max_delays_ns,10
hodonin_roc,period_ns,10
hodonin_roc,power_mw,125.836
hodonin_roc,setup_slack_ns,0.524397
hodonin_roc,synth_cells,40006
hodonin_roc,timed_endpoints,32476
hodonin_roc,trigger_cycles_over_plan,0
hodonin_roc,wire_length_um,3.00668e+06
hodonin_roc_eco1,bench_cycles,9371
hodonin_roc_eco1,bench_lanes,32
hodonin_roc_eco1,bench_sustained_end_ns,72392
hodonin_roc_eco1,bench_sustained_start_ns,23539
hodonin_roc_eco1,bench_trigger_cycles,100
hodonin_roc_eco1,bench_trigger_latency_cycles,13
hodonin_roc_eco1,cell_area_um2,783353
hodonin_roc_eco1,core_area_um2,5.14382e+06
hodonin_roc_eco1,die_area_um2,9.04806e+06
hodonin_roc_eco1,excepted_endpoints,7038
hodonin_roc_eco1,exceptions,10
hodonin_roc_eco1,hold_slack_ns,0.049055
hodonin_roc_eco1,max_delays_ns,10
hodonin_roc_eco1,period_ns,10
hodonin_roc_eco1,power_mw,125.836
hodonin_roc_eco1,setup_slack_ns,0.524395
hodonin_roc_eco1,synth_cells,39905
hodonin_roc_eco1,timed_endpoints,32476
hodonin_roc_eco1,trigger_cycles_over_plan,0
hodonin_roc_eco1,wire_length_um,3.00666e+06
hodonin_roc_eco2,bench_cycles,9371
hodonin_roc_eco2,bench_lanes,32
hodonin_roc_eco2,bench_sustained_end_ns,72392
hodonin_roc_eco2,bench_sustained_start_ns,23539
hodonin_roc_eco2,bench_trigger_cycles,100
hodonin_roc_eco2,bench_trigger_latency_cycles,13
hodonin_roc_eco2,cell_area_um2,783376
hodonin_roc_eco2,core_area_um2,5.14382e+06
hodonin_roc_eco2,die_area_um2,9.04806e+06
hodonin_roc_eco2,excepted_endpoints,7038
hodonin_roc_eco2,exceptions,10
hodonin_roc_eco2,hold_slack_ns,0.037968
hodonin_roc_eco2,max_delays_ns,10
hodonin_roc_eco2,period_ns,10
hodonin_roc_eco2,power_mw,125.837
hodonin_roc_eco2,setup_slack_ns,0.524377
hodonin_roc_eco2,synth_cells,39914
hodonin_roc_eco2,timed_endpoints,32476
hodonin_roc_eco2,trigger_cycles_over_plan,0
hodonin_roc_eco2,wire_length_um,3.00704e+06
