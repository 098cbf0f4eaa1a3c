name,figure,value
cbe,bench_decision_cycles,13
cbe,bench_mb_cycles,210
cbe,bench_virus_from_ns,2377
cbe,bench_virus_to_ns,40150
cbe,cell_area_um2,6509.8
cbe,core_area_um2,24513.1
cbe,die_area_um2,26244
cbe,excepted_endpoints,327
cbe,exceptions,12
cbe,hold_slack_ns,0.01484
cbe,max_delays_ns,0.8888
cbe,period_ns,0.8888
cbe,power_mw,43.1319
cbe,setup_slack_ns,0.030016
cbe,synth_cells,35983
cbe,timed_endpoints,52092
cbe,wire_length_um,385459
