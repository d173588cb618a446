name,figure,value
impairment_engine,bench_max_latency_cycles,10
impairment_engine,bench_min_port_mpps,333.3
impairment_engine,cell_area_um2,4109.68
impairment_engine,core_area_um2,94433.6
impairment_engine,die_area_um2,95848.2
impairment_engine,excepted_endpoints,8
impairment_engine,exceptions,4
impairment_engine,hold_slack_ns,0.016221
impairment_engine,max_delays_ns,1
impairment_engine,period_ns,1
impairment_engine,power_mw,229.374
impairment_engine,setup_slack_ns,0.030565
impairment_engine,synth_cells,13809
impairment_engine,timed_endpoints,35224
impairment_engine,wire_length_um,201817
lane_pair,bench_max_latency_cycles,10
lane_pair,bench_min_port_mpps,333.3
lane_pair,cell_area_um2,3234.84
lane_pair,core_area_um2,12748.3
lane_pair,die_area_um2,13244.7
lane_pair,excepted_endpoints,0
lane_pair,exceptions,2
lane_pair,hold_slack_ns,0.009405
lane_pair,period_ns,1
lane_pair,power_mw,39.5234
lane_pair,setup_slack_ns,0.06066
lane_pair,synth_cells,15486
lane_pair,timed_endpoints,25328
lane_pair,wire_length_um,247205
statistics,bench_max_latency_cycles,10
statistics,bench_min_port_mpps,333.3
statistics,cell_area_um2,1987.79
statistics,core_area_um2,24873.2
statistics,die_area_um2,25919.3
statistics,excepted_endpoints,0
statistics,exceptions,2
statistics,hold_slack_ns,0.010783
statistics,period_ns,1
statistics,power_mw,51.1217
statistics,setup_slack_ns,0.046726
statistics,synth_cells,9469
statistics,timed_endpoints,13956
statistics,wire_length_um,187011
