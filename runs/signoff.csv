name,figure,value
rtmr_core,bench_rx_to_tx_cycles,30
rtmr_core,bench_tx_dwords_per_kcycle,16000
rtmr_core,cell_area_um2,4619.73
rtmr_core,core_area_um2,66028
rtmr_core,die_area_um2,67381.1
rtmr_core,excepted_endpoints,372
rtmr_core,exceptions,8
rtmr_core,hold_slack_ns,0.006579
rtmr_core,max_delays_ns,0.909
rtmr_core,period_ns,0.909
rtmr_core,power_mw,159.862
rtmr_core,setup_slack_ns,0.0632
rtmr_core,synth_cells,23155
rtmr_core,timed_endpoints,23826
rtmr_core,wire_length_um,352687
rtmr_core_eco,bench_rx_to_tx_cycles,30
rtmr_core_eco,bench_tx_dwords_per_kcycle,16000
rtmr_core_eco,cell_area_um2,4619.73
rtmr_core_eco,core_area_um2,66028
rtmr_core_eco,die_area_um2,67381.1
rtmr_core_eco,excepted_endpoints,372
rtmr_core_eco,exceptions,8
rtmr_core_eco,hold_slack_ns,0.006507
rtmr_core_eco,max_delays_ns,0.909
rtmr_core_eco,period_ns,0.909
rtmr_core_eco,power_mw,160.004
rtmr_core_eco,setup_slack_ns,0.063071
rtmr_core_eco,synth_cells,23155
rtmr_core_eco,timed_endpoints,23826
rtmr_core_eco,wire_length_um,352687
rtmr_quad,bench_rx_to_tx_cycles,30
rtmr_quad,bench_tx_dwords_per_kcycle,16000
rtmr_quad,cell_area_um2,4487.29
rtmr_quad,core_area_um2,9926.05
rtmr_quad,die_area_um2,10361.3
rtmr_quad,excepted_endpoints,0
rtmr_quad,exceptions,2
rtmr_quad,hold_slack_ns,0.00839
rtmr_quad,period_ns,0.909
rtmr_quad,power_mw,34.7312
rtmr_quad,setup_slack_ns,0.088147
rtmr_quad,synth_cells,27814
rtmr_quad,timed_endpoints,22170
rtmr_quad,wire_length_um,150843
rtmr_quad_eco,bench_rx_to_tx_cycles,30
rtmr_quad_eco,bench_tx_dwords_per_kcycle,16000
rtmr_quad_eco,cell_area_um2,4514.03
rtmr_quad_eco,core_area_um2,9926.05
rtmr_quad_eco,die_area_um2,10361.3
rtmr_quad_eco,eco_cells_added_moved,201
rtmr_quad_eco,eco_nets_rerouted,530
rtmr_quad_eco,excepted_endpoints,0
rtmr_quad_eco,exceptions,2
rtmr_quad_eco,hold_slack_ns,0.008387
rtmr_quad_eco,period_ns,0.909
rtmr_quad_eco,power_mw,34.7666
rtmr_quad_eco,setup_slack_ns,0.088458
rtmr_quad_eco,synth_cells,28037
rtmr_quad_eco,timed_endpoints,22282
rtmr_quad_eco,wire_length_um,152396
