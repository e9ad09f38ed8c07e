name,figure,value
gme,bench_cycles,154037
gme,bench_pair_cycles,24704
gme,cell_area_um2,9165.92
gme,core_area_um2,50176.7
gme,die_area_um2,51153.1
gme,excepted_endpoints,324
gme,exceptions,9
gme,hold_slack_ns,0.003357
gme,max_delays_ns,10.833
gme,period_ns,0.833
gme,power_mw,50.2134
gme,setup_slack_ns,0.028988
gme,synth_cells,50740
gme,timed_endpoints,53308
gme,wire_length_um,343665
gme_eco1,bench_cycles,154001
gme_eco1,bench_pair_cycles,24704
gme_eco1,cell_area_um2,9053.51
gme_eco1,core_area_um2,50176.7
gme_eco1,die_area_um2,51153.1
gme_eco1,excepted_endpoints,320
gme_eco1,exceptions,9
gme_eco1,hold_slack_ns,0.003513
gme_eco1,max_delays_ns,10.943
gme_eco1,period_ns,0.943
gme_eco1,power_mw,68.2126
gme_eco1,setup_slack_ns,0.035357
gme_eco1,synth_cells,51843
gme_eco1,timed_endpoints,53278
gme_eco1,wire_length_um,324866
gme_eco2,bench_cycles,154037
gme_eco2,bench_pair_cycles,24704
gme_eco2,cell_area_um2,9156.34
gme_eco2,core_area_um2,50176.7
gme_eco2,die_area_um2,51153.1
gme_eco2,excepted_endpoints,324
gme_eco2,exceptions,9
gme_eco2,hold_slack_ns,0.004039
gme_eco2,max_delays_ns,10.833
gme_eco2,period_ns,0.833
gme_eco2,power_mw,50.0175
gme_eco2,setup_slack_ns,0.030718
gme_eco2,synth_cells,50740
gme_eco2,timed_endpoints,53308
gme_eco2,wire_length_um,356319
