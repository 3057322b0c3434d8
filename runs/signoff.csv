name,figure,value
sequencer_cluster,bench_cycles,16463
sequencer_cluster,bench_worst_engine_actions_per_kcycle,1693
sequencer_cluster,cell_area_um2,7221.62
sequencer_cluster,core_area_um2,148524
sequencer_cluster,die_area_um2,148524
sequencer_cluster,excepted_endpoints,852
sequencer_cluster,exceptions,12
sequencer_cluster,hold_slack_ns,0.009411
sequencer_cluster,max_delays_ns,1
sequencer_cluster,period_ns,1.111
sequencer_cluster,power_mw,357.344
sequencer_cluster,setup_slack_ns,0.052588
sequencer_cluster,synth_cells,21022
sequencer_cluster,timed_endpoints,49236
sequencer_cluster,wire_length_um,604230
sequencer_cluster_eco,bench_cycles,16461
sequencer_cluster_eco,bench_worst_engine_actions_per_kcycle,1660
sequencer_cluster_eco,cell_area_um2,7221.62
sequencer_cluster_eco,core_area_um2,148524
sequencer_cluster_eco,die_area_um2,148524
sequencer_cluster_eco,excepted_endpoints,856
sequencer_cluster_eco,exceptions,12
sequencer_cluster_eco,hold_slack_ns,0.009405
sequencer_cluster_eco,max_delays_ns,1
sequencer_cluster_eco,period_ns,1.111
sequencer_cluster_eco,power_mw,357.411
sequencer_cluster_eco,setup_slack_ns,0.051115
sequencer_cluster_eco,synth_cells,21007
sequencer_cluster_eco,timed_endpoints,49240
sequencer_cluster_eco,wire_length_um,604427
sequencer_engine,bench_cycles,16463
sequencer_engine,bench_worst_engine_actions_per_kcycle,1693
sequencer_engine,cell_area_um2,3942.2
sequencer_engine,core_area_um2,14077.1
sequencer_engine,die_area_um2,14612.4
sequencer_engine,excepted_endpoints,0
sequencer_engine,exceptions,4
sequencer_engine,hold_slack_ns,0.007948
sequencer_engine,period_ns,1.111
sequencer_engine,power_mw,42.8563
sequencer_engine,setup_slack_ns,0.062341
sequencer_engine,synth_cells,16241
sequencer_engine,timed_endpoints,28508
sequencer_engine,wire_length_um,169998
sequencer_engine_eco,bench_cycles,16461
sequencer_engine_eco,bench_worst_engine_actions_per_kcycle,1660
sequencer_engine_eco,cell_area_um2,3977.34
sequencer_engine_eco,core_area_um2,14077.1
sequencer_engine_eco,die_area_um2,14612.4
sequencer_engine_eco,excepted_endpoints,0
sequencer_engine_eco,exceptions,4
sequencer_engine_eco,hold_slack_ns,0.008252
sequencer_engine_eco,period_ns,1.111
sequencer_engine_eco,power_mw,42.5761
sequencer_engine_eco,setup_slack_ns,0.033818
sequencer_engine_eco,synth_cells,16256
sequencer_engine_eco,timed_endpoints,28508
sequencer_engine_eco,wire_length_um,170283
