name,figure,value
gme,bench_cycles,154001
gme,bench_pair_cycles,24704
gme,cell_area_um2,9203.45
gme,core_area_um2,50176.7
gme,die_area_um2,51153.1
gme,excepted_endpoints,316
gme,exceptions,9
gme,hold_slack_ns,0.00731
gme,max_delays_ns,10.943
gme,period_ns,0.943
gme,power_mw,68.7153
gme,setup_slack_ns,0.033428
gme,synth_cells,51923
gme,timed_endpoints,53274
gme,wire_length_um,319238
