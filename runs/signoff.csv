name,figure,value
alcester_ldpc,bench_cycles,43262
alcester_ldpc,bench_decode_end_ns,22892.2
alcester_ldpc,bench_decode_start_ns,19340.2
alcester_ldpc,bench_idle_end_ns,15271.4
alcester_ldpc,bench_idle_start_ns,11719.4
alcester_ldpc,bench_throughput_mbps,680.2
alcester_ldpc,cell_area_um2,11466.6
alcester_ldpc,core_area_um2,39340.9
alcester_ldpc,die_area_um2,41176.6
alcester_ldpc,excepted_endpoints,524
alcester_ldpc,exceptions,13
alcester_ldpc,hold_slack_ns,0.009278
alcester_ldpc,max_delays_ns,6.776
alcester_ldpc,period_ns,0.888
alcester_ldpc,power_mw,81.5812
alcester_ldpc,setup_slack_ns,0.005176
alcester_ldpc,standard_cell_power_mw,25.3463
alcester_ldpc,synth_cells,74832
alcester_ldpc,timed_endpoints,83427
alcester_ldpc,wire_length_um,693335
alcester_ldpc_eco,bench_cycles,43262
alcester_ldpc_eco,bench_decode_end_ns,22892.2
alcester_ldpc_eco,bench_decode_start_ns,19340.2
alcester_ldpc_eco,bench_idle_end_ns,15271.4
alcester_ldpc_eco,bench_idle_start_ns,11719.4
alcester_ldpc_eco,bench_throughput_mbps,680.2
alcester_ldpc_eco,cell_area_um2,11514.1
alcester_ldpc_eco,core_area_um2,39340.9
alcester_ldpc_eco,die_area_um2,41176.6
alcester_ldpc_eco,excepted_endpoints,12
alcester_ldpc_eco,exceptions,12
alcester_ldpc_eco,hold_slack_ns,0.010049
alcester_ldpc_eco,max_delays_ns,6.776
alcester_ldpc_eco,period_ns,0.888
alcester_ldpc_eco,power_mw,81.8695
alcester_ldpc_eco,setup_slack_ns,0.004809
alcester_ldpc_eco,standard_cell_power_mw,25.6533
alcester_ldpc_eco,synth_cells,74841
alcester_ldpc_eco,timed_endpoints,72120
alcester_ldpc_eco,wire_length_um,717079
