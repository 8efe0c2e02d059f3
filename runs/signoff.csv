name,figure,value
linosa_sce,bench_bytes_per_cycle,7.9975
linosa_sce,bench_cycles,7183
linosa_sce,bench_latency_cycles,15
linosa_sce,bench_traffic_end_ns,39726.2
linosa_sce,bench_traffic_start_ns,33743.6
linosa_sce,bench_window_bytes,8
linosa_sce,cell_area_um2,5304.99
linosa_sce,core_area_um2,39258.5
linosa_sce,die_area_um2,40419
linosa_sce,die_aspect,5
linosa_sce,excepted_endpoints,1292
linosa_sce,exceptions,18
linosa_sce,hold_slack_ns,0.016547
linosa_sce,max_delays_ns,17.499
linosa_sce,period_ns,0.833
linosa_sce,power_mw,95.0278
linosa_sce,setup_slack_ns,0.05852
linosa_sce,synth_cells,25905
linosa_sce,timed_endpoints,30034
linosa_sce,window_rate,0.999687
linosa_sce,wire_length_um,417853
linosa_sce_360,bench_bytes_per_cycle,7.9975
linosa_sce_360,bench_cycles,7183
linosa_sce_360,bench_latency_cycles,15
linosa_sce_360,bench_traffic_end_ns,39726.2
linosa_sce_360,bench_traffic_start_ns,33743.6
linosa_sce_360,bench_window_bytes,8
linosa_sce_360,cell_area_um2,5881.81
linosa_sce_360,core_area_um2,31368.9
linosa_sce_360,die_area_um2,32335.2
linosa_sce_360,die_aspect,4
linosa_sce_360,excepted_endpoints,1312
linosa_sce_360,exceptions,18
linosa_sce_360,hold_slack_ns,0.014466
linosa_sce_360,max_delays_ns,17.499
linosa_sce_360,period_ns,0.833
linosa_sce_360,power_mw,96.008
linosa_sce_360,setup_slack_ns,0.015436
linosa_sce_360,synth_cells,26653
linosa_sce_360,timed_endpoints,30384
linosa_sce_360,window_rate,0.999687
linosa_sce_360,wire_length_um,404267
linosa_sce_5600,bench_bytes_per_cycle,7.9975
linosa_sce_5600,bench_cycles,7183
linosa_sce_5600,bench_latency_cycles,15
linosa_sce_5600,bench_traffic_end_ns,39726.2
linosa_sce_5600,bench_traffic_start_ns,33743.6
linosa_sce_5600,bench_window_bytes,8
linosa_sce_5600,cell_area_um2,5818.41
linosa_sce_5600,core_area_um2,39258.5
linosa_sce_5600,die_area_um2,40419
linosa_sce_5600,die_aspect,5
linosa_sce_5600,excepted_endpoints,1348
linosa_sce_5600,exceptions,18
linosa_sce_5600,hold_slack_ns,0.013637
linosa_sce_5600,max_delays_ns,17.142
linosa_sce_5600,period_ns,0.714
linosa_sce_5600,power_mw,112.899
linosa_sce_5600,setup_slack_ns,0.002308
linosa_sce_5600,synth_cells,26152
linosa_sce_5600,timed_endpoints,30388
linosa_sce_5600,window_rate,0.999687
linosa_sce_5600,wire_length_um,442894
linosa_sce_b0,bench_bytes_per_cycle,7.9975
linosa_sce_b0,bench_cycles,7183
linosa_sce_b0,bench_latency_cycles,15
linosa_sce_b0,bench_traffic_end_ns,39726.2
linosa_sce_b0,bench_traffic_start_ns,33743.6
linosa_sce_b0,bench_window_bytes,8
linosa_sce_b0,cell_area_um2,5310.3
linosa_sce_b0,core_area_um2,39258.5
linosa_sce_b0,die_area_um2,40419
linosa_sce_b0,die_aspect,5
linosa_sce_b0,eco_share,0.00577671
linosa_sce_b0,excepted_endpoints,1292
linosa_sce_b0,exceptions,18
linosa_sce_b0,hold_slack_ns,0.011547
linosa_sce_b0,max_delays_ns,17.499
linosa_sce_b0,period_ns,0.833
linosa_sce_b0,power_mw,95.0385
linosa_sce_b0,setup_slack_ns,0.058519
linosa_sce_b0,synth_cells,25905
linosa_sce_b0,timed_endpoints,30034
linosa_sce_b0,window_rate,0.999687
linosa_sce_b0,wire_length_um,417921
linosa_sce_b1,bench_bytes_per_cycle,7.9975
linosa_sce_b1,bench_cycles,7183
linosa_sce_b1,bench_latency_cycles,15
linosa_sce_b1,bench_traffic_end_ns,39726.2
linosa_sce_b1,bench_traffic_start_ns,33743.6
linosa_sce_b1,bench_window_bytes,8
linosa_sce_b1,cell_area_um2,5372.57
linosa_sce_b1,core_area_um2,39258.5
linosa_sce_b1,die_area_um2,40419
linosa_sce_b1,die_aspect,5
linosa_sce_b1,eco_share,0.0121201
linosa_sce_b1,excepted_endpoints,1296
linosa_sce_b1,exceptions,18
linosa_sce_b1,hold_slack_ns,0.010503
linosa_sce_b1,max_delays_ns,17.499
linosa_sce_b1,period_ns,0.833
linosa_sce_b1,power_mw,95.1826
linosa_sce_b1,setup_slack_ns,0.028973
linosa_sce_b1,synth_cells,26363
linosa_sce_b1,timed_endpoints,30290
linosa_sce_b1,window_rate,0.999687
linosa_sce_b1,wire_length_um,425078
linosa_sce_c0,bench_bytes_per_cycle,7.9975
linosa_sce_c0,bench_cycles,7183
linosa_sce_c0,bench_latency_cycles,15
linosa_sce_c0,bench_traffic_end_ns,39726.2
linosa_sce_c0,bench_traffic_start_ns,33743.6
linosa_sce_c0,bench_window_bytes,8
linosa_sce_c0,cell_area_um2,5431.76
linosa_sce_c0,core_area_um2,39258.5
linosa_sce_c0,die_area_um2,40419
linosa_sce_c0,die_aspect,5
linosa_sce_c0,eco_share,0.00102077
linosa_sce_c0,excepted_endpoints,1296
linosa_sce_c0,exceptions,18
linosa_sce_c0,hold_slack_ns,0.010272
linosa_sce_c0,max_delays_ns,17.499
linosa_sce_c0,period_ns,0.833
linosa_sce_c0,power_mw,95.2428
linosa_sce_c0,setup_slack_ns,0.028859
linosa_sce_c0,synth_cells,26672
linosa_sce_c0,timed_endpoints,30350
linosa_sce_c0,window_rate,0.999687
linosa_sce_c0,wire_length_um,425878
linosa_sce_c1,bench_bytes_per_cycle,7.9975
linosa_sce_c1,bench_cycles,7183
linosa_sce_c1,bench_latency_cycles,15
linosa_sce_c1,bench_traffic_end_ns,39726.2
linosa_sce_c1,bench_traffic_start_ns,33743.6
linosa_sce_c1,bench_window_bytes,8
linosa_sce_c1,cell_area_um2,5431.76
linosa_sce_c1,core_area_um2,39258.5
linosa_sce_c1,die_area_um2,40419
linosa_sce_c1,die_aspect,5
linosa_sce_c1,excepted_endpoints,1296
linosa_sce_c1,exceptions,18
linosa_sce_c1,hold_slack_ns,0.010272
linosa_sce_c1,max_delays_ns,17.499
linosa_sce_c1,period_ns,0.833
linosa_sce_c1,power_mw,95.2428
linosa_sce_c1,setup_slack_ns,0.028859
linosa_sce_c1,synth_cells,26653
linosa_sce_c1,timed_endpoints,30350
linosa_sce_c1,window_rate,0.999687
linosa_sce_c1,wire_length_um,425925
linosa_sce_d0,bench_bytes_per_cycle,7.9975
linosa_sce_d0,bench_cycles,7183
linosa_sce_d0,bench_idle_end_ns,40532.6
linosa_sce_d0,bench_idle_start_ns,40199.4
linosa_sce_d0,bench_latency_cycles,15
linosa_sce_d0,bench_traffic_end_ns,39726.2
linosa_sce_d0,bench_traffic_start_ns,33743.6
linosa_sce_d0,bench_window_bytes,8
linosa_sce_d0,cell_area_um2,5852.41
linosa_sce_d0,core_area_um2,39258.5
linosa_sce_d0,die_area_um2,40419
linosa_sce_d0,die_aspect,5
linosa_sce_d0,excepted_endpoints,1304
linosa_sce_d0,exceptions,18
linosa_sce_d0,hold_slack_ns,0.013683
linosa_sce_d0,max_delays_ns,17.499
linosa_sce_d0,period_ns,0.833
linosa_sce_d0,power_mw,88.8501
linosa_sce_d0,setup_slack_ns,0.030609
linosa_sce_d0,synth_cells,26641
linosa_sce_d0,timed_endpoints,30390
linosa_sce_d0,window_rate,0.999687
linosa_sce_d0,wire_length_um,420788
