name,figure,value
sfe,bench_east_latency_cycles,7
sfe,bench_multipliers,2
sfe,bench_north_latency_cycles,9
sfe,bench_pairs_per_cycle,0.6667
sfe,cell_area_um2,10851.9
sfe,core_area_um2,32344.3
sfe,die_area_um2,32757.8
sfe,excepted_endpoints,804
sfe,exceptions,18
sfe,fold_rate,1.00005
sfe,hold_slack_ns,0.006133
sfe,max_delays_ns,10.9375
sfe,period_ns,0.9375
sfe,power_mw,41.7147
sfe,setup_slack_ns,0.00399
sfe,synth_cells,60691
sfe,timed_endpoints,46276
sfe,wire_length_um,660915
sfe3,bench_east_latency_cycles,7
sfe3,bench_multipliers,3
sfe3,bench_north_latency_cycles,9
sfe3,bench_pairs_per_cycle,1
sfe3,cell_area_um2,13137.4
sfe3,core_area_um2,36449.9
sfe3,die_area_um2,36888.7
sfe3,excepted_endpoints,804
sfe3,exceptions,18
sfe3,fold_rate,1
sfe3,hold_slack_ns,0.006155
sfe3,max_delays_ns,10.9375
sfe3,period_ns,0.9375
sfe3,power_mw,43.0815
sfe3,setup_slack_ns,0.018046
sfe3,synth_cells,76860
sfe3,timed_endpoints,50664
sfe3,wire_length_um,761071
