name,figure,value
rtmr_core,bench_rx_to_tx_cycles,30
rtmr_core,bench_rx_to_tx_cycles_forced,38
rtmr_core,bench_rx_to_tx_cycles_run,30
rtmr_core,bench_tx_dwords_per_kcycle,16000
rtmr_core,cell_area_um2,4577.06
rtmr_core,core_area_um2,66967.9
rtmr_core,die_area_um2,68331.4
rtmr_core,excepted_endpoints,372
rtmr_core,exceptions,8
rtmr_core,hold_slack_ns,0.004296
rtmr_core,max_delays_ns,0.909
rtmr_core,period_ns,0.909
rtmr_core,power_mw,161.312
rtmr_core,setup_slack_ns,0.089629
rtmr_core,synth_cells,22463
rtmr_core,timed_endpoints,23922
rtmr_core,wire_length_um,358765
rtmr_core_eco,bench_rx_to_tx_cycles,30
rtmr_core_eco,bench_rx_to_tx_cycles_forced,38
rtmr_core_eco,bench_rx_to_tx_cycles_run,30
rtmr_core_eco,bench_tx_dwords_per_kcycle,16000
rtmr_core_eco,cell_area_um2,4577.06
rtmr_core_eco,core_area_um2,66967.9
rtmr_core_eco,die_area_um2,68331.4
rtmr_core_eco,excepted_endpoints,372
rtmr_core_eco,exceptions,8
rtmr_core_eco,hold_slack_ns,0.004337
rtmr_core_eco,max_delays_ns,0.909
rtmr_core_eco,period_ns,0.909
rtmr_core_eco,power_mw,161.478
rtmr_core_eco,setup_slack_ns,0.089656
rtmr_core_eco,synth_cells,22463
rtmr_core_eco,timed_endpoints,23922
rtmr_core_eco,wire_length_um,358765
rtmr_quad,bench_rx_to_tx_cycles,30
rtmr_quad,bench_rx_to_tx_cycles_forced,38
rtmr_quad,bench_rx_to_tx_cycles_run,30
rtmr_quad,bench_tx_dwords_per_kcycle,16000
rtmr_quad,cell_area_um2,4587.29
rtmr_quad,core_area_um2,10103.9
rtmr_quad,die_area_um2,10543.1
rtmr_quad,excepted_endpoints,0
rtmr_quad,exceptions,2
rtmr_quad,hold_slack_ns,0.00908
rtmr_quad,period_ns,0.909
rtmr_quad,power_mw,35.0792
rtmr_quad,setup_slack_ns,0.080806
rtmr_quad,synth_cells,28836
rtmr_quad,timed_endpoints,22786
rtmr_quad,wire_length_um,155820
rtmr_quad_eco,bench_rx_to_tx_cycles,30
rtmr_quad_eco,bench_rx_to_tx_cycles_forced,38
rtmr_quad_eco,bench_rx_to_tx_cycles_run,30
rtmr_quad_eco,bench_tx_dwords_per_kcycle,16000
rtmr_quad_eco,cell_area_um2,4620.31
rtmr_quad_eco,core_area_um2,10103.9
rtmr_quad_eco,die_area_um2,10543.1
rtmr_quad_eco,eco_cells_added_moved,258
rtmr_quad_eco,eco_nets_rerouted,621
rtmr_quad_eco,excepted_endpoints,0
rtmr_quad_eco,exceptions,2
rtmr_quad_eco,hold_slack_ns,0.00922
rtmr_quad_eco,period_ns,0.909
rtmr_quad_eco,power_mw,35.1207
rtmr_quad_eco,setup_slack_ns,0.080681
rtmr_quad_eco,synth_cells,28912
rtmr_quad_eco,timed_endpoints,22914
rtmr_quad_eco,wire_length_um,157390
