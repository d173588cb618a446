name,figure,value
impairment_engine,bench_max_latency_cycles,10
impairment_engine,bench_min_port_mpps,333.3
impairment_engine,cell_area_um2,3897.99
impairment_engine,core_area_um2,94433.6
impairment_engine,die_area_um2,95848.2
impairment_engine,excepted_endpoints,8
impairment_engine,exceptions,4
impairment_engine,hold_slack_ns,0.005477
impairment_engine,max_delays_ns,1
impairment_engine,period_ns,1
impairment_engine,power_mw,235.51
impairment_engine,setup_slack_ns,0.045174
impairment_engine,synth_cells,14961
impairment_engine,timed_endpoints,36808
impairment_engine,wire_length_um,209861
impairment_engine_eco,bench_max_latency_cycles,10
impairment_engine_eco,bench_min_port_mpps,333.3
impairment_engine_eco,cell_area_um2,3897.99
impairment_engine_eco,core_area_um2,94433.6
impairment_engine_eco,die_area_um2,95848.2
impairment_engine_eco,excepted_endpoints,8
impairment_engine_eco,exceptions,4
impairment_engine_eco,hold_slack_ns,0.005109
impairment_engine_eco,max_delays_ns,1
impairment_engine_eco,period_ns,1
impairment_engine_eco,power_mw,235.514
impairment_engine_eco,setup_slack_ns,0.044407
impairment_engine_eco,synth_cells,15127
impairment_engine_eco,timed_endpoints,36808
impairment_engine_eco,wire_length_um,212646
impairment_engine_f512,bench_max_latency_cycles,10
impairment_engine_f512,bench_min_port_mpps,333.3
impairment_engine_f512,cell_area_um2,3809.08
impairment_engine_f512,core_area_um2,133916
impairment_engine_f512,die_area_um2,135594
impairment_engine_f512,excepted_endpoints,8
impairment_engine_f512,exceptions,4
impairment_engine_f512,hold_slack_ns,0.004934
impairment_engine_f512,max_delays_ns,1
impairment_engine_f512,period_ns,1
impairment_engine_f512,power_mw,320.833
impairment_engine_f512,setup_slack_ns,0.054208
impairment_engine_f512,synth_cells,15156
impairment_engine_f512,timed_endpoints,36886
impairment_engine_f512,wire_length_um,221964
lane_pair,bench_max_latency_cycles,10
lane_pair,bench_min_port_mpps,333.3
lane_pair,cell_area_um2,3513.47
lane_pair,core_area_um2,12748.3
lane_pair,die_area_um2,13244.7
lane_pair,excepted_endpoints,0
lane_pair,exceptions,2
lane_pair,hold_slack_ns,0.004468
lane_pair,period_ns,1
lane_pair,power_mw,42.3084
lane_pair,setup_slack_ns,0.02665
lane_pair,synth_cells,16045
lane_pair,timed_endpoints,25576
lane_pair,wire_length_um,241025
lane_pair_f512,bench_max_latency_cycles,10
lane_pair_f512,bench_min_port_mpps,333.3
lane_pair_f512,cell_area_um2,3563.75
lane_pair_f512,core_area_um2,14113.4
lane_pair_f512,die_area_um2,14631.3
lane_pair_f512,excepted_endpoints,0
lane_pair_f512,exceptions,2
lane_pair_f512,hold_slack_ns,0.004983
lane_pair_f512,period_ns,1
lane_pair_f512,power_mw,51.8659
lane_pair_f512,setup_slack_ns,0.02412
lane_pair_f512,synth_cells,16172
lane_pair_f512,timed_endpoints,25848
lane_pair_f512,wire_length_um,276069
statistics,bench_max_latency_cycles,10
statistics,bench_min_port_mpps,333.3
statistics,cell_area_um2,1938.67
statistics,core_area_um2,24873.2
statistics,die_area_um2,25919.3
statistics,excepted_endpoints,0
statistics,exceptions,2
statistics,hold_slack_ns,0.005484
statistics,period_ns,1
statistics,power_mw,51.6672
statistics,setup_slack_ns,0.009499
statistics,synth_cells,9532
statistics,timed_endpoints,13954
statistics,wire_length_um,188838
statistics_f512,bench_max_latency_cycles,10
statistics_f512,bench_min_port_mpps,333.3
statistics_f512,cell_area_um2,2222.9
statistics_f512,core_area_um2,46824
statistics_f512,die_area_um2,47971.7
statistics_f512,excepted_endpoints,0
statistics_f512,exceptions,2
statistics_f512,hold_slack_ns,0.004422
statistics_f512,period_ns,1
statistics_f512,power_mw,98.8975
statistics_f512,setup_slack_ns,0.023915
statistics_f512,synth_cells,10729
statistics_f512,timed_endpoints,16324
statistics_f512,wire_length_um,256239
