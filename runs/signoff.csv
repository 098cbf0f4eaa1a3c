name,figure,value
cbe,bench_decision_cycles,13
cbe,bench_mb_cycles,210
cbe,bench_virus_from_ns,2377
cbe,bench_virus_to_ns,40150
cbe,cell_area_um2,6257.18
cbe,core_area_um2,24513.1
cbe,die_area_um2,26244
cbe,excepted_endpoints,431
cbe,exceptions,14
cbe,hold_slack_ns,0.008467
cbe,max_delays_ns,0.8888
cbe,period_ns,0.8888
cbe,power_mw,35.7507
cbe,setup_slack_ns,0.078465
cbe,synth_cells,36146
cbe,timed_endpoints,69840
cbe,wire_length_um,389851
cbe_1200,bench_decision_cycles,13
cbe_1200,bench_mb_cycles,211
cbe_1200,bench_virus_from_ns,2377
cbe_1200,bench_virus_to_ns,37834
cbe_1200,cell_area_um2,6257.18
cbe_1200,core_area_um2,24513.1
cbe_1200,die_area_um2,26244
cbe_1200,excepted_endpoints,431
cbe_1200,exceptions,14
cbe_1200,hold_slack_ns,0.008467
cbe_1200,max_delays_ns,0.8333
cbe_1200,period_ns,0.8333
cbe_1200,power_mw,37.8599
cbe_1200,setup_slack_ns,0.022965
cbe_1200,synth_cells,36146
cbe_1200,timed_endpoints,69840
cbe_1200,wire_length_um,389851
cbe_compact,bench_decision_cycles,13
cbe_compact,bench_mb_cycles,210
cbe_compact,bench_virus_from_ns,2377
cbe_compact,bench_virus_to_ns,40150
cbe_compact,cell_area_um2,6292.86
cbe_compact,core_area_um2,19399.6
cbe_compact,die_area_um2,20943.9
cbe_compact,die_aspect,4
cbe_compact,excepted_endpoints,431
cbe_compact,exceptions,14
cbe_compact,hold_slack_ns,0.00743
cbe_compact,max_delays_ns,0.8888
cbe_compact,period_ns,0.8888
cbe_compact,power_mw,35.5999
cbe_compact,setup_slack_ns,0.074412
cbe_compact,synth_cells,36146
cbe_compact,timed_endpoints,69840
cbe_compact,wire_length_um,352073
cbe_compact_1200,bench_decision_cycles,13
cbe_compact_1200,bench_mb_cycles,211
cbe_compact_1200,bench_virus_from_ns,2377
cbe_compact_1200,bench_virus_to_ns,37834
cbe_compact_1200,cell_area_um2,6292.86
cbe_compact_1200,core_area_um2,19399.6
cbe_compact_1200,die_area_um2,20943.9
cbe_compact_1200,die_aspect,4
cbe_compact_1200,excepted_endpoints,431
cbe_compact_1200,exceptions,14
cbe_compact_1200,hold_slack_ns,0.00743
cbe_compact_1200,max_delays_ns,0.8333
cbe_compact_1200,period_ns,0.8333
cbe_compact_1200,power_mw,37.7007
cbe_compact_1200,setup_slack_ns,0.018912
cbe_compact_1200,synth_cells,36146
cbe_compact_1200,timed_endpoints,69840
cbe_compact_1200,wire_length_um,352073
