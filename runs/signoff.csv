name,figure,value
hodonin_roc,bench_cycles,9371
hodonin_roc,bench_lanes,32
hodonin_roc,bench_trigger_cycles,100
hodonin_roc,bench_trigger_latency_cycles,13
hodonin_roc,cell_area_um2,784759
hodonin_roc,core_area_um2,5.14382e+06
hodonin_roc,die_area_um2,9.04806e+06
hodonin_roc,excepted_endpoints,7046
hodonin_roc,exceptions,10
hodonin_roc,hold_slack_ns,0.046024
hodonin_roc,max_delays_ns,10
hodonin_roc,period_ns,10
hodonin_roc,power_mw,90.848
hodonin_roc,setup_slack_ns,0.264704
hodonin_roc,synth_cells,40006
hodonin_roc,timed_endpoints,32482
hodonin_roc,trigger_cycles_over_plan,0
hodonin_roc,wire_length_um,2.99104e+06
