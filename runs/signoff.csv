name,figure,value
cbe,bench_decision_cycles,13
cbe,bench_mb_cycles,210
cbe,bench_virus_from_ns,2377
cbe,bench_virus_to_ns,40150
cbe,cell_area_um2,6341.57
cbe,core_area_um2,24513.1
cbe,die_area_um2,26244
cbe,excepted_endpoints,431
cbe,exceptions,14
cbe,hold_slack_ns,0.006682
cbe,max_delays_ns,0.8888
cbe,period_ns,0.8888
cbe,power_mw,35.9072
cbe,setup_slack_ns,0.067072
cbe,synth_cells,36472
cbe,timed_endpoints,69840
cbe,wire_length_um,387059
cbe_1200,bench_decision_cycles,13
cbe_1200,bench_mb_cycles,211
cbe_1200,bench_virus_from_ns,2377
cbe_1200,bench_virus_to_ns,37834
cbe_1200,cell_area_um2,6341.57
cbe_1200,core_area_um2,24513.1
cbe_1200,die_area_um2,26244
cbe_1200,excepted_endpoints,431
cbe_1200,exceptions,14
cbe_1200,hold_slack_ns,0.006682
cbe_1200,max_delays_ns,0.8333
cbe_1200,period_ns,0.8333
cbe_1200,power_mw,38.0269
cbe_1200,setup_slack_ns,0.011572
cbe_1200,synth_cells,36472
cbe_1200,timed_endpoints,69840
cbe_1200,wire_length_um,387059
cbe_compact,bench_decision_cycles,13
cbe_compact,bench_mb_cycles,210
cbe_compact,bench_virus_from_ns,2377
cbe_compact,bench_virus_to_ns,40150
cbe_compact,cell_area_um2,6301.81
cbe_compact,core_area_um2,19399.6
cbe_compact,die_area_um2,20943.9
cbe_compact,die_aspect,4
cbe_compact,excepted_endpoints,431
cbe_compact,exceptions,14
cbe_compact,hold_slack_ns,0.006446
cbe_compact,max_delays_ns,0.8888
cbe_compact,period_ns,0.8888
cbe_compact,power_mw,35.6048
cbe_compact,setup_slack_ns,0.073471
cbe_compact,synth_cells,36472
cbe_compact,timed_endpoints,69840
cbe_compact,wire_length_um,357596
cbe_compact_1200,bench_decision_cycles,13
cbe_compact_1200,bench_mb_cycles,211
cbe_compact_1200,bench_virus_from_ns,2377
cbe_compact_1200,bench_virus_to_ns,37834
cbe_compact_1200,cell_area_um2,6301.81
cbe_compact_1200,core_area_um2,19399.6
cbe_compact_1200,die_area_um2,20943.9
cbe_compact_1200,die_aspect,4
cbe_compact_1200,excepted_endpoints,431
cbe_compact_1200,exceptions,14
cbe_compact_1200,hold_slack_ns,0.006446
cbe_compact_1200,max_delays_ns,0.8333
cbe_compact_1200,period_ns,0.8333
cbe_compact_1200,power_mw,37.7056
cbe_compact_1200,setup_slack_ns,0.017971
cbe_compact_1200,synth_cells,36472
cbe_compact_1200,timed_endpoints,69840
cbe_compact_1200,wire_length_um,357596
