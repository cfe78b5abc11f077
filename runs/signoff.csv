name,figure,value
redondo_ppe,bench_contexts_per_kcycle,500
redondo_ppe,bench_latency_longest,12
redondo_ppe,bench_latency_shortest,12
redondo_ppe,bench_sustained_end_ns,11920
redondo_ppe,bench_sustained_start_ns,630
redondo_ppe,cell_area_um2,10389
redondo_ppe,core_area_um2,30848.9
redondo_ppe,die_area_um2,32481.9
redondo_ppe,excepted_endpoints,588
redondo_ppe,exceptions,18
redondo_ppe,hold_slack_ns,0.005581
redondo_ppe,latency_spread,0
redondo_ppe,max_delays_ns,0.941
redondo_ppe,period_ns,0.941
redondo_ppe,power_mw,203.253
redondo_ppe,setup_slack_ns,0.040278
redondo_ppe,synth_cells,50341
redondo_ppe,timed_endpoints,59694
redondo_ppe,wire_length_um,581026
redondo_ppe_1200,bench_contexts_per_kcycle,500
redondo_ppe_1200,bench_latency_longest,12
redondo_ppe_1200,bench_latency_shortest,12
redondo_ppe_1200,bench_sustained_end_ns,10623
redondo_ppe_1200,bench_sustained_start_ns,629
redondo_ppe_1200,cell_area_um2,10838.6
redondo_ppe_1200,core_area_um2,30848.9
redondo_ppe_1200,die_area_um2,32481.9
redondo_ppe_1200,excepted_endpoints,588
redondo_ppe_1200,exceptions,18
redondo_ppe_1200,hold_slack_ns,0.005736
redondo_ppe_1200,latency_spread,0
redondo_ppe_1200,max_delays_ns,0.833
redondo_ppe_1200,period_ns,0.833
redondo_ppe_1200,power_mw,130.493
redondo_ppe_1200,setup_slack_ns,0.033178
redondo_ppe_1200,synth_cells,51455
redondo_ppe_1200,timed_endpoints,59812
redondo_ppe_1200,wire_length_um,597910
