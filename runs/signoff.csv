name,figure,value
sequencer_cluster,bench_cycles,17132
sequencer_cluster,bench_worst_engine_actions_per_kcycle,1691
sequencer_cluster,cell_area_um2,6821.92
sequencer_cluster,core_area_um2,144621
sequencer_cluster,die_area_um2,144621
sequencer_cluster,excepted_endpoints,864
sequencer_cluster,exceptions,12
sequencer_cluster,hold_slack_ns,0.006337
sequencer_cluster,max_delays_ns,1
sequencer_cluster,period_ns,1.111
sequencer_cluster,power_mw,355.161
sequencer_cluster,setup_slack_ns,0.053943
sequencer_cluster,synth_cells,21080
sequencer_cluster,timed_endpoints,49248
sequencer_cluster,wire_length_um,586238
sequencer_cluster_1ghz,bench_cycles,17894
sequencer_cluster_1ghz,bench_worst_engine_actions_per_kcycle,1692
sequencer_cluster_1ghz,cell_area_um2,6792.54
sequencer_cluster_1ghz,core_area_um2,144621
sequencer_cluster_1ghz,die_area_um2,144621
sequencer_cluster_1ghz,excepted_endpoints,864
sequencer_cluster_1ghz,exceptions,12
sequencer_cluster_1ghz,hold_slack_ns,0.002815
sequencer_cluster_1ghz,max_delays_ns,0.9
sequencer_cluster_1ghz,period_ns,1
sequencer_cluster_1ghz,power_mw,393.658
sequencer_cluster_1ghz,setup_slack_ns,0.02317
sequencer_cluster_1ghz,synth_cells,21041
sequencer_cluster_1ghz,timed_endpoints,49248
sequencer_cluster_1ghz,wire_length_um,581564
sequencer_cluster_1ghz_eco,bench_cycles,17887
sequencer_cluster_1ghz_eco,bench_worst_engine_actions_per_kcycle,1658
sequencer_cluster_1ghz_eco,cell_area_um2,6792.54
sequencer_cluster_1ghz_eco,core_area_um2,144621
sequencer_cluster_1ghz_eco,die_area_um2,144621
sequencer_cluster_1ghz_eco,excepted_endpoints,868
sequencer_cluster_1ghz_eco,exceptions,12
sequencer_cluster_1ghz_eco,hold_slack_ns,0.002815
sequencer_cluster_1ghz_eco,max_delays_ns,0.9
sequencer_cluster_1ghz_eco,period_ns,1
sequencer_cluster_1ghz_eco,power_mw,393.728
sequencer_cluster_1ghz_eco,setup_slack_ns,0.024385
sequencer_cluster_1ghz_eco,synth_cells,21074
sequencer_cluster_1ghz_eco,timed_endpoints,49252
sequencer_cluster_1ghz_eco,wire_length_um,581715
sequencer_cluster_eco,bench_cycles,17120
sequencer_cluster_eco,bench_worst_engine_actions_per_kcycle,1656
sequencer_cluster_eco,cell_area_um2,6821.92
sequencer_cluster_eco,core_area_um2,144621
sequencer_cluster_eco,die_area_um2,144621
sequencer_cluster_eco,excepted_endpoints,868
sequencer_cluster_eco,exceptions,12
sequencer_cluster_eco,hold_slack_ns,0.006337
sequencer_cluster_eco,max_delays_ns,1
sequencer_cluster_eco,period_ns,1.111
sequencer_cluster_eco,power_mw,355.226
sequencer_cluster_eco,setup_slack_ns,0.054349
sequencer_cluster_eco,synth_cells,21061
sequencer_cluster_eco,timed_endpoints,49252
sequencer_cluster_eco,wire_length_um,586561
sequencer_cluster_ram128,bench_cycles,17132
sequencer_cluster_ram128,bench_worst_engine_actions_per_kcycle,1691
sequencer_cluster_ram128,cell_area_um2,6763.31
sequencer_cluster_ram128,core_area_um2,146232
sequencer_cluster_ram128,die_area_um2,146232
sequencer_cluster_ram128,excepted_endpoints,864
sequencer_cluster_ram128,exceptions,12
sequencer_cluster_ram128,hold_slack_ns,0.005109
sequencer_cluster_ram128,max_delays_ns,1
sequencer_cluster_ram128,period_ns,1.111
sequencer_cluster_ram128,power_mw,330.152
sequencer_cluster_ram128,setup_slack_ns,0.050924
sequencer_cluster_ram128,synth_cells,21062
sequencer_cluster_ram128,timed_endpoints,49248
sequencer_cluster_ram128,wire_length_um,583404
sequencer_engine,bench_cycles,17132
sequencer_engine,bench_worst_engine_actions_per_kcycle,1691
sequencer_engine,cell_area_um2,3761.13
sequencer_engine,core_area_um2,13633.9
sequencer_engine,die_area_um2,14160.9
sequencer_engine,excepted_endpoints,0
sequencer_engine,exceptions,4
sequencer_engine,hold_slack_ns,0.004653
sequencer_engine,period_ns,1.111
sequencer_engine,power_mw,42.4822
sequencer_engine,setup_slack_ns,0.071441
sequencer_engine,synth_cells,16315
sequencer_engine,timed_endpoints,28532
sequencer_engine,wire_length_um,181928
sequencer_engine_1ghz,bench_cycles,17894
sequencer_engine_1ghz,bench_worst_engine_actions_per_kcycle,1692
sequencer_engine_1ghz,cell_area_um2,3809.86
sequencer_engine_1ghz,core_area_um2,13633.9
sequencer_engine_1ghz,die_area_um2,14160.9
sequencer_engine_1ghz,excepted_endpoints,0
sequencer_engine_1ghz,exceptions,4
sequencer_engine_1ghz,hold_slack_ns,0.009019
sequencer_engine_1ghz,period_ns,1
sequencer_engine_1ghz,power_mw,47.0175
sequencer_engine_1ghz,setup_slack_ns,0.024973
sequencer_engine_1ghz,synth_cells,16357
sequencer_engine_1ghz,timed_endpoints,28532
sequencer_engine_1ghz,wire_length_um,178863
sequencer_engine_1ghz_eco,bench_cycles,17887
sequencer_engine_1ghz_eco,bench_worst_engine_actions_per_kcycle,1658
sequencer_engine_1ghz_eco,cell_area_um2,3809.86
sequencer_engine_1ghz_eco,core_area_um2,13633.9
sequencer_engine_1ghz_eco,die_area_um2,14160.9
sequencer_engine_1ghz_eco,excepted_endpoints,0
sequencer_engine_1ghz_eco,exceptions,4
sequencer_engine_1ghz_eco,hold_slack_ns,0.009019
sequencer_engine_1ghz_eco,period_ns,1
sequencer_engine_1ghz_eco,power_mw,47.0073
sequencer_engine_1ghz_eco,setup_slack_ns,0.015315
sequencer_engine_1ghz_eco,synth_cells,16358
sequencer_engine_1ghz_eco,timed_endpoints,28532
sequencer_engine_1ghz_eco,wire_length_um,179958
sequencer_engine_eco,bench_cycles,17120
sequencer_engine_eco,bench_worst_engine_actions_per_kcycle,1656
sequencer_engine_eco,cell_area_um2,3761.13
sequencer_engine_eco,core_area_um2,13633.9
sequencer_engine_eco,die_area_um2,14160.9
sequencer_engine_eco,excepted_endpoints,0
sequencer_engine_eco,exceptions,4
sequencer_engine_eco,hold_slack_ns,0.004656
sequencer_engine_eco,period_ns,1.111
sequencer_engine_eco,power_mw,42.464
sequencer_engine_eco,setup_slack_ns,0.045267
sequencer_engine_eco,synth_cells,16322
sequencer_engine_eco,timed_endpoints,28532
sequencer_engine_eco,wire_length_um,182939
sequencer_engine_ram128,bench_cycles,17132
sequencer_engine_ram128,bench_worst_engine_actions_per_kcycle,1691
sequencer_engine_ram128,cell_area_um2,3803.79
sequencer_engine_ram128,core_area_um2,13846.6
sequencer_engine_ram128,die_area_um2,14377.5
sequencer_engine_ram128,excepted_endpoints,0
sequencer_engine_ram128,exceptions,4
sequencer_engine_ram128,hold_slack_ns,0.001635
sequencer_engine_ram128,period_ns,1.111
sequencer_engine_ram128,power_mw,39.326
sequencer_engine_ram128,setup_slack_ns,0.080671
sequencer_engine_ram128,synth_cells,16654
sequencer_engine_ram128,timed_endpoints,29140
sequencer_engine_ram128,wire_length_um,194799
