name,figure,value
rtmr_core,bench_rx_to_tx_cycles,30
rtmr_core,bench_rx_to_tx_cycles_forced,38
rtmr_core,bench_rx_to_tx_cycles_run,30
rtmr_core,bench_tx_dwords_per_kcycle,16000
rtmr_core,cell_area_um2,4617.38
rtmr_core,core_area_um2,66967.9
rtmr_core,die_area_um2,68331.4
rtmr_core,excepted_endpoints,372
rtmr_core,exceptions,8
rtmr_core,hold_slack_ns,0.00763
rtmr_core,max_delays_ns,0.909
rtmr_core,period_ns,0.909
rtmr_core,power_mw,161.141
rtmr_core,setup_slack_ns,0.080301
rtmr_core,synth_cells,22519
rtmr_core,timed_endpoints,23922
rtmr_core,wire_length_um,354222
rtmr_core_eco,bench_rx_to_tx_cycles,30
rtmr_core_eco,bench_rx_to_tx_cycles_forced,38
rtmr_core_eco,bench_rx_to_tx_cycles_run,30
rtmr_core_eco,bench_tx_dwords_per_kcycle,16000
rtmr_core_eco,cell_area_um2,4617.38
rtmr_core_eco,core_area_um2,66967.9
rtmr_core_eco,die_area_um2,68331.4
rtmr_core_eco,excepted_endpoints,372
rtmr_core_eco,exceptions,8
rtmr_core_eco,hold_slack_ns,0.007646
rtmr_core_eco,max_delays_ns,0.909
rtmr_core_eco,period_ns,0.909
rtmr_core_eco,power_mw,161.28
rtmr_core_eco,setup_slack_ns,0.08027
rtmr_core_eco,synth_cells,22519
rtmr_core_eco,timed_endpoints,23922
rtmr_core_eco,wire_length_um,354222
rtmr_quad,bench_rx_to_tx_cycles,30
rtmr_quad,bench_rx_to_tx_cycles_forced,38
rtmr_quad,bench_rx_to_tx_cycles_run,30
rtmr_quad,bench_tx_dwords_per_kcycle,16000
rtmr_quad,cell_area_um2,4574.17
rtmr_quad,core_area_um2,10103.9
rtmr_quad,die_area_um2,10543.1
rtmr_quad,excepted_endpoints,0
rtmr_quad,exceptions,2
rtmr_quad,hold_slack_ns,0.003239
rtmr_quad,period_ns,0.909
rtmr_quad,power_mw,35.0274
rtmr_quad,setup_slack_ns,0.09452
rtmr_quad,synth_cells,28836
rtmr_quad,timed_endpoints,22786
rtmr_quad,wire_length_um,155476
rtmr_quad_eco,bench_rx_to_tx_cycles,30
rtmr_quad_eco,bench_rx_to_tx_cycles_forced,38
rtmr_quad_eco,bench_rx_to_tx_cycles_run,30
rtmr_quad_eco,bench_tx_dwords_per_kcycle,16000
rtmr_quad_eco,cell_area_um2,4600.62
rtmr_quad_eco,core_area_um2,10103.9
rtmr_quad_eco,die_area_um2,10543.1
rtmr_quad_eco,eco_cells_added_moved,257
rtmr_quad_eco,eco_nets_rerouted,599
rtmr_quad_eco,excepted_endpoints,0
rtmr_quad_eco,exceptions,2
rtmr_quad_eco,hold_slack_ns,0.003482
rtmr_quad_eco,period_ns,0.909
rtmr_quad_eco,power_mw,35.0622
rtmr_quad_eco,setup_slack_ns,0.094353
rtmr_quad_eco,synth_cells,28919
rtmr_quad_eco,timed_endpoints,22898
rtmr_quad_eco,wire_length_um,156710
