name,figure,value
linosa_sce,bench_bytes_per_cycle,7.9975
linosa_sce,bench_cycles,7183
linosa_sce,bench_latency_cycles,15
linosa_sce,bench_traffic_end_ns,39726.2
linosa_sce,bench_traffic_start_ns,33743.6
linosa_sce,bench_window_bytes,8
linosa_sce,cell_area_um2,5776.33
linosa_sce,core_area_um2,39258.5
linosa_sce,die_area_um2,40419
linosa_sce,die_aspect,5
linosa_sce,excepted_endpoints,1308
linosa_sce,exceptions,18
linosa_sce,hold_slack_ns,0.009396
linosa_sce,max_delays_ns,17.499
linosa_sce,period_ns,0.833
linosa_sce,power_mw,95.6373
linosa_sce,setup_slack_ns,0.021175
linosa_sce,synth_cells,26700
linosa_sce,timed_endpoints,34188
linosa_sce,window_rate,0.999687
linosa_sce,wire_length_um,435752
linosa_sce_360,bench_bytes_per_cycle,7.9975
linosa_sce_360,bench_cycles,7183
linosa_sce_360,bench_latency_cycles,15
linosa_sce_360,bench_traffic_end_ns,39726.2
linosa_sce_360,bench_traffic_start_ns,33743.6
linosa_sce_360,bench_window_bytes,8
linosa_sce_360,cell_area_um2,6333.76
linosa_sce_360,core_area_um2,31368.9
linosa_sce_360,die_area_um2,32335.2
linosa_sce_360,die_aspect,4
linosa_sce_360,excepted_endpoints,1312
linosa_sce_360,exceptions,18
linosa_sce_360,hold_slack_ns,0.01371
linosa_sce_360,max_delays_ns,17.499
linosa_sce_360,period_ns,0.833
linosa_sce_360,power_mw,96.6339
linosa_sce_360,setup_slack_ns,0.030162
linosa_sce_360,synth_cells,27746
linosa_sce_360,timed_endpoints,34482
linosa_sce_360,window_rate,0.999687
linosa_sce_360,wire_length_um,434500
linosa_sce_5600,bench_bytes_per_cycle,7.9975
linosa_sce_5600,bench_cycles,7183
linosa_sce_5600,bench_latency_cycles,15
linosa_sce_5600,bench_traffic_end_ns,39726.2
linosa_sce_5600,bench_traffic_start_ns,33743.6
linosa_sce_5600,bench_window_bytes,8
linosa_sce_5600,cell_area_um2,6228.12
linosa_sce_5600,core_area_um2,39258.5
linosa_sce_5600,die_area_um2,40419
linosa_sce_5600,die_aspect,5
linosa_sce_5600,excepted_endpoints,1324
linosa_sce_5600,exceptions,18
linosa_sce_5600,hold_slack_ns,0.01338
linosa_sce_5600,max_delays_ns,17.142
linosa_sce_5600,period_ns,0.714
linosa_sce_5600,power_mw,112.289
linosa_sce_5600,setup_slack_ns,0.009908
linosa_sce_5600,synth_cells,26900
linosa_sce_5600,timed_endpoints,34522
linosa_sce_5600,window_rate,0.999687
linosa_sce_5600,wire_length_um,436207
linosa_sce_b0,bench_bytes_per_cycle,7.9975
linosa_sce_b0,bench_cycles,7183
linosa_sce_b0,bench_latency_cycles,15
linosa_sce_b0,bench_traffic_end_ns,39726.2
linosa_sce_b0,bench_traffic_start_ns,33743.6
linosa_sce_b0,bench_window_bytes,8
linosa_sce_b0,cell_area_um2,5799.25
linosa_sce_b0,core_area_um2,39258.5
linosa_sce_b0,die_area_um2,40419
linosa_sce_b0,die_aspect,5
linosa_sce_b0,eco_share,0.0131077
linosa_sce_b0,excepted_endpoints,1308
linosa_sce_b0,exceptions,18
linosa_sce_b0,hold_slack_ns,0.010129
linosa_sce_b0,max_delays_ns,17.499
linosa_sce_b0,period_ns,0.833
linosa_sce_b0,power_mw,95.6716
linosa_sce_b0,setup_slack_ns,0.020731
linosa_sce_b0,synth_cells,26700
linosa_sce_b0,timed_endpoints,34188
linosa_sce_b0,window_rate,0.999687
linosa_sce_b0,wire_length_um,436210
linosa_sce_b1,bench_bytes_per_cycle,7.9975
linosa_sce_b1,bench_cycles,7183
linosa_sce_b1,bench_latency_cycles,15
linosa_sce_b1,bench_traffic_end_ns,39726.2
linosa_sce_b1,bench_traffic_start_ns,33743.6
linosa_sce_b1,bench_window_bytes,8
linosa_sce_b1,cell_area_um2,5857.09
linosa_sce_b1,core_area_um2,39258.5
linosa_sce_b1,die_area_um2,40419
linosa_sce_b1,die_aspect,5
linosa_sce_b1,eco_share,0.0108394
linosa_sce_b1,excepted_endpoints,1312
linosa_sce_b1,exceptions,18
linosa_sce_b1,hold_slack_ns,0.010129
linosa_sce_b1,max_delays_ns,17.499
linosa_sce_b1,period_ns,0.833
linosa_sce_b1,power_mw,95.8056
linosa_sce_b1,setup_slack_ns,0.022928
linosa_sce_b1,synth_cells,27017
linosa_sce_b1,timed_endpoints,34444
linosa_sce_b1,window_rate,0.999687
linosa_sce_b1,wire_length_um,442070
linosa_sce_c0,bench_bytes_per_cycle,7.9975
linosa_sce_c0,bench_cycles,7183
linosa_sce_c0,bench_latency_cycles,15
linosa_sce_c0,bench_traffic_end_ns,39726.2
linosa_sce_c0,bench_traffic_start_ns,33743.6
linosa_sce_c0,bench_window_bytes,8
linosa_sce_c0,cell_area_um2,5921.65
linosa_sce_c0,core_area_um2,39258.5
linosa_sce_c0,die_area_um2,40419
linosa_sce_c0,die_aspect,5
linosa_sce_c0,eco_share,0.00257522
linosa_sce_c0,excepted_endpoints,1312
linosa_sce_c0,exceptions,18
linosa_sce_c0,hold_slack_ns,0.009945
linosa_sce_c0,max_delays_ns,17.499
linosa_sce_c0,period_ns,0.833
linosa_sce_c0,power_mw,95.8683
linosa_sce_c0,setup_slack_ns,0.024652
linosa_sce_c0,synth_cells,27646
linosa_sce_c0,timed_endpoints,34504
linosa_sce_c0,window_rate,0.999687
linosa_sce_c0,wire_length_um,442891
linosa_sce_c1,bench_bytes_per_cycle,7.9975
linosa_sce_c1,bench_cycles,7183
linosa_sce_c1,bench_latency_cycles,15
linosa_sce_c1,bench_traffic_end_ns,39726.2
linosa_sce_c1,bench_traffic_start_ns,33743.6
linosa_sce_c1,bench_window_bytes,8
linosa_sce_c1,cell_area_um2,5921.65
linosa_sce_c1,core_area_um2,39258.5
linosa_sce_c1,die_area_um2,40419
linosa_sce_c1,die_aspect,5
linosa_sce_c1,excepted_endpoints,1312
linosa_sce_c1,exceptions,18
linosa_sce_c1,hold_slack_ns,0.009945
linosa_sce_c1,max_delays_ns,17.499
linosa_sce_c1,period_ns,0.833
linosa_sce_c1,power_mw,95.8683
linosa_sce_c1,setup_slack_ns,0.024652
linosa_sce_c1,synth_cells,27746
linosa_sce_c1,timed_endpoints,34504
linosa_sce_c1,window_rate,0.999687
linosa_sce_c1,wire_length_um,442897
linosa_sce_d0,bench_bytes_per_cycle,7.9975
linosa_sce_d0,bench_cycles,7183
linosa_sce_d0,bench_idle_end_ns,40532.6
linosa_sce_d0,bench_idle_start_ns,40199.4
linosa_sce_d0,bench_latency_cycles,15
linosa_sce_d0,bench_traffic_end_ns,39726.2
linosa_sce_d0,bench_traffic_start_ns,33743.6
linosa_sce_d0,bench_window_bytes,8
linosa_sce_d0,cell_area_um2,6393.37
linosa_sce_d0,core_area_um2,39258.5
linosa_sce_d0,die_area_um2,40419
linosa_sce_d0,die_aspect,5
linosa_sce_d0,excepted_endpoints,1296
linosa_sce_d0,exceptions,18
linosa_sce_d0,hold_slack_ns,0.01407
linosa_sce_d0,max_delays_ns,17.499
linosa_sce_d0,period_ns,0.833
linosa_sce_d0,power_mw,89.5687
linosa_sce_d0,setup_slack_ns,0.000199
linosa_sce_d0,synth_cells,27686
linosa_sce_d0,timed_endpoints,34634
linosa_sce_d0,window_rate,0.999687
linosa_sce_d0,wire_length_um,428466
