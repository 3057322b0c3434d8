name,figure,value
sequencer_cluster,bench_cycles,16463
sequencer_cluster,bench_worst_engine_actions_per_kcycle,1693
sequencer_cluster,cell_area_um2,6814.25
sequencer_cluster,core_area_um2,144621
sequencer_cluster,die_area_um2,144621
sequencer_cluster,excepted_endpoints,852
sequencer_cluster,exceptions,12
sequencer_cluster,hold_slack_ns,0.007202
sequencer_cluster,max_delays_ns,1
sequencer_cluster,period_ns,1.111
sequencer_cluster,power_mw,356.055
sequencer_cluster,setup_slack_ns,0.042262
sequencer_cluster,synth_cells,21029
sequencer_cluster,timed_endpoints,49236
sequencer_cluster,wire_length_um,586294
sequencer_cluster_1ghz,bench_cycles,16797
sequencer_cluster_1ghz,bench_worst_engine_actions_per_kcycle,1695
sequencer_cluster_1ghz,cell_area_um2,6843.87
sequencer_cluster_1ghz,core_area_um2,144621
sequencer_cluster_1ghz,die_area_um2,144621
sequencer_cluster_1ghz,excepted_endpoints,852
sequencer_cluster_1ghz,exceptions,12
sequencer_cluster_1ghz,hold_slack_ns,0.002662
sequencer_cluster_1ghz,max_delays_ns,0.9
sequencer_cluster_1ghz,period_ns,1
sequencer_cluster_1ghz,power_mw,394.767
sequencer_cluster_1ghz,setup_slack_ns,0.018902
sequencer_cluster_1ghz,synth_cells,21041
sequencer_cluster_1ghz,timed_endpoints,49236
sequencer_cluster_1ghz,wire_length_um,588326
sequencer_cluster_1ghz_eco,bench_cycles,16787
sequencer_cluster_1ghz_eco,bench_worst_engine_actions_per_kcycle,1661
sequencer_cluster_1ghz_eco,cell_area_um2,6843.87
sequencer_cluster_1ghz_eco,core_area_um2,144621
sequencer_cluster_1ghz_eco,die_area_um2,144621
sequencer_cluster_1ghz_eco,excepted_endpoints,856
sequencer_cluster_1ghz_eco,exceptions,12
sequencer_cluster_1ghz_eco,hold_slack_ns,0.002662
sequencer_cluster_1ghz_eco,max_delays_ns,0.9
sequencer_cluster_1ghz_eco,period_ns,1
sequencer_cluster_1ghz_eco,power_mw,394.83
sequencer_cluster_1ghz_eco,setup_slack_ns,0.015219
sequencer_cluster_1ghz_eco,synth_cells,21014
sequencer_cluster_1ghz_eco,timed_endpoints,49240
sequencer_cluster_1ghz_eco,wire_length_um,588492
sequencer_cluster_eco,bench_cycles,16461
sequencer_cluster_eco,bench_worst_engine_actions_per_kcycle,1660
sequencer_cluster_eco,cell_area_um2,6814.25
sequencer_cluster_eco,core_area_um2,144621
sequencer_cluster_eco,die_area_um2,144621
sequencer_cluster_eco,excepted_endpoints,856
sequencer_cluster_eco,exceptions,12
sequencer_cluster_eco,hold_slack_ns,0.007202
sequencer_cluster_eco,max_delays_ns,1
sequencer_cluster_eco,period_ns,1.111
sequencer_cluster_eco,power_mw,356.115
sequencer_cluster_eco,setup_slack_ns,0.040058
sequencer_cluster_eco,synth_cells,21031
sequencer_cluster_eco,timed_endpoints,49240
sequencer_cluster_eco,wire_length_um,586517
sequencer_cluster_ram128,bench_cycles,16463
sequencer_cluster_ram128,bench_worst_engine_actions_per_kcycle,1693
sequencer_cluster_ram128,cell_area_um2,6820.63
sequencer_cluster_ram128,core_area_um2,146232
sequencer_cluster_ram128,die_area_um2,146232
sequencer_cluster_ram128,excepted_endpoints,852
sequencer_cluster_ram128,exceptions,12
sequencer_cluster_ram128,hold_slack_ns,0.004028
sequencer_cluster_ram128,max_delays_ns,1
sequencer_cluster_ram128,period_ns,1.111
sequencer_cluster_ram128,power_mw,332.106
sequencer_cluster_ram128,setup_slack_ns,0.021748
sequencer_cluster_ram128,synth_cells,21019
sequencer_cluster_ram128,timed_endpoints,49236
sequencer_cluster_ram128,wire_length_um,586812
sequencer_engine,bench_cycles,17132
sequencer_engine,bench_worst_engine_actions_per_kcycle,1691
sequencer_engine,cell_area_um2,3754.5
sequencer_engine,core_area_um2,13642.2
sequencer_engine,die_area_um2,14169.3
sequencer_engine,excepted_endpoints,0
sequencer_engine,exceptions,4
sequencer_engine,hold_slack_ns,0.000789
sequencer_engine,period_ns,1.111
sequencer_engine,power_mw,42.4
sequencer_engine,setup_slack_ns,0.058724
sequencer_engine,synth_cells,16315
sequencer_engine,timed_endpoints,28532
sequencer_engine,wire_length_um,185607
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
sequencer_engine_1ghz_eco,bench_cycles,16787
sequencer_engine_1ghz_eco,bench_worst_engine_actions_per_kcycle,1661
sequencer_engine_1ghz_eco,cell_area_um2,3752.12
sequencer_engine_1ghz_eco,core_area_um2,13633.9
sequencer_engine_1ghz_eco,die_area_um2,14160.9
sequencer_engine_1ghz_eco,excepted_endpoints,0
sequencer_engine_1ghz_eco,exceptions,4
sequencer_engine_1ghz_eco,hold_slack_ns,0.001784
sequencer_engine_1ghz_eco,period_ns,1
sequencer_engine_1ghz_eco,power_mw,47.1039
sequencer_engine_1ghz_eco,setup_slack_ns,0.049385
sequencer_engine_1ghz_eco,synth_cells,16239
sequencer_engine_1ghz_eco,timed_endpoints,28508
sequencer_engine_1ghz_eco,wire_length_um,180190
sequencer_engine_eco,bench_cycles,16461
sequencer_engine_eco,bench_worst_engine_actions_per_kcycle,1660
sequencer_engine_eco,cell_area_um2,3752.38
sequencer_engine_eco,core_area_um2,13633.9
sequencer_engine_eco,die_area_um2,14160.9
sequencer_engine_eco,excepted_endpoints,0
sequencer_engine_eco,exceptions,4
sequencer_engine_eco,hold_slack_ns,0.006423
sequencer_engine_eco,period_ns,1.111
sequencer_engine_eco,power_mw,42.5301
sequencer_engine_eco,setup_slack_ns,0.051247
sequencer_engine_eco,synth_cells,16256
sequencer_engine_eco,timed_endpoints,28508
sequencer_engine_eco,wire_length_um,183807
sequencer_engine_ram128,bench_cycles,17132
sequencer_engine_ram128,bench_worst_engine_actions_per_kcycle,1691
sequencer_engine_ram128,cell_area_um2,3821.72
sequencer_engine_ram128,core_area_um2,13879.2
sequencer_engine_ram128,die_area_um2,14410.9
sequencer_engine_ram128,excepted_endpoints,0
sequencer_engine_ram128,exceptions,4
sequencer_engine_ram128,hold_slack_ns,0.003997
sequencer_engine_ram128,period_ns,1.111
sequencer_engine_ram128,power_mw,39.4611
sequencer_engine_ram128,setup_slack_ns,0.074895
sequencer_engine_ram128,synth_cells,16654
sequencer_engine_ram128,timed_endpoints,29140
sequencer_engine_ram128,wire_length_um,194795
