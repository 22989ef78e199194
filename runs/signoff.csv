name,figure,value
xc_port,bench_blocks_per_cycle,8.571
xc_port,bench_cycles,15194
xc_port,bench_max_transit_cycles,79
xc_port,bench_measure_end_ns,13328.9
xc_port,bench_measure_start_ns,10769.7
xc_port,cell_area_um2,9921.5
xc_port,core_area_um2,23538
xc_port,die_area_um2,24246.7
xc_port,excepted_endpoints,0
xc_port,exceptions,4
xc_port,hold_slack_ns,0.00481
xc_port,period_ns,0.914
xc_port,power_mw,109.987
xc_port,setup_slack_ns,9.6e-05
xc_port,synth_cells,70249
xc_port,timed_endpoints,28956
xc_port,wire_length_um,628493
xc_port_eco,bench_blocks_per_cycle,8.571
xc_port_eco,bench_cycles,15194
xc_port_eco,bench_max_transit_cycles,79
xc_port_eco,bench_measure_end_ns,13328.9
xc_port_eco,bench_measure_start_ns,10769.7
xc_port_eco,cell_area_um2,9928.92
xc_port_eco,core_area_um2,23538
xc_port_eco,die_area_um2,24246.7
xc_port_eco,excepted_endpoints,0
xc_port_eco,exceptions,4
xc_port_eco,hold_slack_ns,0.003411
xc_port_eco,period_ns,0.914
xc_port_eco,power_mw,110.014
xc_port_eco,setup_slack_ns,0.000454
xc_port_eco,synth_cells,69896
xc_port_eco,timed_endpoints,28956
xc_port_eco,wire_length_um,630642
xc_top,bench_blocks_per_cycle,8.571
xc_top,bench_cycles,15194
xc_top,bench_max_transit_cycles,79
xc_top,bench_measure_end_ns,13328.9
xc_top,bench_measure_start_ns,10769.7
xc_top,cell_area_um2,7364.96
xc_top,core_area_um2,215904
xc_top,die_area_um2,218061
xc_top,excepted_endpoints,425
xc_top,exceptions,17
xc_top,hold_slack_ns,0.004233
xc_top,max_delays_ns,15.914
xc_top,period_ns,0.914
xc_top,power_mw,684.814
xc_top,setup_slack_ns,0.011702
xc_top,synth_cells,39782
xc_top,timed_endpoints,46926
xc_top,wire_length_um,769174
xc_top_eco,bench_blocks_per_cycle,8.571
xc_top_eco,bench_cycles,15194
xc_top_eco,bench_max_transit_cycles,79
xc_top_eco,bench_measure_end_ns,13328.9
xc_top_eco,bench_measure_start_ns,10769.7
xc_top_eco,cell_area_um2,7364.96
xc_top_eco,core_area_um2,215904
xc_top_eco,die_area_um2,218061
xc_top_eco,excepted_endpoints,425
xc_top_eco,exceptions,17
xc_top_eco,hold_slack_ns,0.004233
xc_top_eco,max_delays_ns,15.914
xc_top_eco,period_ns,0.914
xc_top_eco,power_mw,24.8923
xc_top_eco,setup_slack_ns,0.003278
xc_top_eco,synth_cells,39782
xc_top_eco,timed_endpoints,46926
xc_top_eco,wire_length_um,769174
