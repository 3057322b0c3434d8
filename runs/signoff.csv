name,figure,value
sequencer_engine,cell_area_um2,4002.47
sequencer_engine,core_area_um2,14077.1
sequencer_engine,die_area_um2,14612.4
sequencer_engine,excepted_endpoints,0
sequencer_engine,exceptions,4
sequencer_engine,hold_slack_ns,0.009109
sequencer_engine,period_ns,1.111
sequencer_engine,setup_slack_ns,0.039647
sequencer_engine,synth_cells,16241
sequencer_engine,timed_endpoints,28508
sequencer_engine,wire_length_um,171067
