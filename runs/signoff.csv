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
gme_compact,bench_cycles,154037
gme_compact,bench_pair_cycles,24704
gme_compact,cell_area_um2,9205.71
gme_compact,core_area_um2,43278.5
gme_compact,die_area_um2,44185.6
gme_compact,excepted_endpoints,324
gme_compact,exceptions,9
gme_compact,hold_slack_ns,0.003527
gme_compact,max_delays_ns,10.833
gme_compact,period_ns,0.833
gme_compact,power_mw,50.5458
gme_compact,setup_slack_ns,0.026009
gme_compact,synth_cells,50740
gme_compact,timed_endpoints,53308
gme_compact,wire_length_um,351896
