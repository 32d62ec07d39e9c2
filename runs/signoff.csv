name,figure,value
fulnek_txcal,bench_cmac_lanes,2
fulnek_txcal,bench_normal_build_cycles,1434
fulnek_txcal,bench_samples_accumulated,12288
fulnek_txcal,bench_samples_dropped,0
fulnek_txcal,cell_area_um2,8021.39
fulnek_txcal,core_area_um2,19541.4
fulnek_txcal,die_area_um2,20778.7
fulnek_txcal,excepted_endpoints,934
fulnek_txcal,exceptions,20
fulnek_txcal,hold_slack_ns,0.011732
fulnek_txcal,max_delays_ns,19.4444
fulnek_txcal,normal_build_lane_cycles,2868
fulnek_txcal,period_ns,0.888889
fulnek_txcal,power_mw,60.6492
fulnek_txcal,setup_slack_ns,0.120451
fulnek_txcal,synth_cells,45777
fulnek_txcal,timed_endpoints,36909
fulnek_txcal,wire_length_um,306732
fulnek_txcal_80g,bench_cmac_lanes,2
fulnek_txcal_80g,bench_normal_build_cycles,1434
fulnek_txcal_80g,bench_samples_accumulated,12288
fulnek_txcal_80g,bench_samples_dropped,0
fulnek_txcal_80g,cell_area_um2,8167.76
fulnek_txcal_80g,core_area_um2,19541.4
fulnek_txcal_80g,die_area_um2,20778.7
fulnek_txcal_80g,excepted_endpoints,934
fulnek_txcal_80g,exceptions,20
fulnek_txcal_80g,hold_slack_ns,0.010682
fulnek_txcal_80g,max_delays_ns,19
fulnek_txcal_80g,normal_build_lane_cycles,2868
fulnek_txcal_80g,period_ns,0.8
fulnek_txcal_80g,power_mw,67.2078
fulnek_txcal_80g,setup_slack_ns,0.081243
fulnek_txcal_80g,synth_cells,46203
fulnek_txcal_80g,timed_endpoints,36909
fulnek_txcal_80g,wire_length_um,310994
fulnek_txcal_80g_eco,bench_cmac_lanes,2
fulnek_txcal_80g_eco,bench_normal_build_cycles,1434
fulnek_txcal_80g_eco,bench_samples_accumulated,12288
fulnek_txcal_80g_eco,bench_samples_dropped,0
fulnek_txcal_80g_eco,cell_area_um2,8168.74
fulnek_txcal_80g_eco,core_area_um2,19541.4
fulnek_txcal_80g_eco,die_area_um2,20778.7
fulnek_txcal_80g_eco,excepted_endpoints,934
fulnek_txcal_80g_eco,exceptions,20
fulnek_txcal_80g_eco,hold_slack_ns,0.009043
fulnek_txcal_80g_eco,max_delays_ns,19
fulnek_txcal_80g_eco,normal_build_lane_cycles,2868
fulnek_txcal_80g_eco,period_ns,0.8
fulnek_txcal_80g_eco,power_mw,68.1034
fulnek_txcal_80g_eco,setup_slack_ns,0.07771
fulnek_txcal_80g_eco,synth_cells,46374
fulnek_txcal_80g_eco,timed_endpoints,36879
fulnek_txcal_80g_eco,wire_length_um,309079
fulnek_txcal_80g_handshake,bench_cmac_lanes,2
fulnek_txcal_80g_handshake,bench_normal_build_cycles,1434
fulnek_txcal_80g_handshake,bench_samples_accumulated,12288
fulnek_txcal_80g_handshake,bench_samples_dropped,0
fulnek_txcal_80g_handshake,cell_area_um2,8168.74
fulnek_txcal_80g_handshake,core_area_um2,19541.4
fulnek_txcal_80g_handshake,die_area_um2,20778.7
fulnek_txcal_80g_handshake,excepted_endpoints,934
fulnek_txcal_80g_handshake,exceptions,20
fulnek_txcal_80g_handshake,hold_slack_ns,0.009043
fulnek_txcal_80g_handshake,max_delays_ns,19
fulnek_txcal_80g_handshake,normal_build_lane_cycles,2868
fulnek_txcal_80g_handshake,period_ns,0.8
fulnek_txcal_80g_handshake,power_mw,68.1035
fulnek_txcal_80g_handshake,setup_slack_ns,0.07771
fulnek_txcal_80g_handshake,synth_cells,46626
fulnek_txcal_80g_handshake,timed_endpoints,36879
fulnek_txcal_80g_handshake,wire_length_um,309122
fulnek_txcal_compact,bench_cmac_lanes,2
fulnek_txcal_compact,bench_normal_build_cycles,1434
fulnek_txcal_compact,bench_samples_accumulated,12288
fulnek_txcal_compact,bench_samples_dropped,0
fulnek_txcal_compact,cell_area_um2,8226.31
fulnek_txcal_compact,core_area_um2,15677.3
fulnek_txcal_compact,die_area_um2,16782.2
fulnek_txcal_compact,excepted_endpoints,934
fulnek_txcal_compact,exceptions,20
fulnek_txcal_compact,hold_slack_ns,0.010571
fulnek_txcal_compact,max_delays_ns,19.4444
fulnek_txcal_compact,normal_build_lane_cycles,2868
fulnek_txcal_compact,period_ns,0.888889
fulnek_txcal_compact,power_mw,60.7012
fulnek_txcal_compact,setup_slack_ns,0.066343
fulnek_txcal_compact,synth_cells,45744
fulnek_txcal_compact,timed_endpoints,36913
fulnek_txcal_compact,wire_length_um,308477
fulnek_txcal_eco,bench_cmac_lanes,2
fulnek_txcal_eco,bench_normal_build_cycles,1434
fulnek_txcal_eco,bench_samples_accumulated,12288
fulnek_txcal_eco,bench_samples_dropped,0
fulnek_txcal_eco,cell_area_um2,8073.66
fulnek_txcal_eco,core_area_um2,19541.4
fulnek_txcal_eco,die_area_um2,20778.7
fulnek_txcal_eco,excepted_endpoints,934
fulnek_txcal_eco,exceptions,20
fulnek_txcal_eco,hold_slack_ns,0.008811
fulnek_txcal_eco,max_delays_ns,19.4444
fulnek_txcal_eco,normal_build_lane_cycles,2868
fulnek_txcal_eco,period_ns,0.888889
fulnek_txcal_eco,power_mw,61.4204
fulnek_txcal_eco,setup_slack_ns,0.154606
fulnek_txcal_eco,synth_cells,45880
fulnek_txcal_eco,timed_endpoints,36883
fulnek_txcal_eco,wire_length_um,309498
fulnek_txcal_handshake,bench_cmac_lanes,2
fulnek_txcal_handshake,bench_normal_build_cycles,1434
fulnek_txcal_handshake,bench_samples_accumulated,12288
fulnek_txcal_handshake,bench_samples_dropped,0
fulnek_txcal_handshake,cell_area_um2,8074.4
fulnek_txcal_handshake,core_area_um2,19541.4
fulnek_txcal_handshake,die_area_um2,20778.7
fulnek_txcal_handshake,excepted_endpoints,934
fulnek_txcal_handshake,exceptions,20
fulnek_txcal_handshake,hold_slack_ns,0.008647
fulnek_txcal_handshake,max_delays_ns,19.4444
fulnek_txcal_handshake,normal_build_lane_cycles,2868
fulnek_txcal_handshake,period_ns,0.888889
fulnek_txcal_handshake,power_mw,61.4212
fulnek_txcal_handshake,setup_slack_ns,0.109527
fulnek_txcal_handshake,synth_cells,45805
fulnek_txcal_handshake,timed_endpoints,36883
fulnek_txcal_handshake,wire_length_um,309518
