name,figure,value
linosa_sce,bench_bytes_per_cycle,7.9975
linosa_sce,bench_cycles,7183
linosa_sce,bench_latency_cycles,15
linosa_sce,bench_traffic_end_ns,39726.2
linosa_sce,bench_traffic_start_ns,33743.6
linosa_sce,bench_window_bytes,8
linosa_sce,cell_area_um2,5823.19
linosa_sce,core_area_um2,39258.5
linosa_sce,die_area_um2,40419
linosa_sce,die_aspect,5
linosa_sce,excepted_endpoints,1300
linosa_sce,exceptions,18
linosa_sce,hold_slack_ns,0.014867
linosa_sce,max_delays_ns,17.499
linosa_sce,period_ns,0.833
linosa_sce,power_mw,95.6998
linosa_sce,setup_slack_ns,0.06033
linosa_sce,synth_cells,26856
linosa_sce,timed_endpoints,34154
linosa_sce,window_rate,0.999687
linosa_sce,wire_length_um,450085
linosa_sce_360,bench_bytes_per_cycle,7.9975
linosa_sce_360,bench_cycles,7183
linosa_sce_360,bench_latency_cycles,15
linosa_sce_360,bench_traffic_end_ns,39726.2
linosa_sce_360,bench_traffic_start_ns,33743.6
linosa_sce_360,bench_window_bytes,8
linosa_sce_360,cell_area_um2,6348.6
linosa_sce_360,core_area_um2,31368.9
linosa_sce_360,die_area_um2,32335.2
linosa_sce_360,die_aspect,4
linosa_sce_360,excepted_endpoints,1352
linosa_sce_360,exceptions,18
linosa_sce_360,hold_slack_ns,0.013708
linosa_sce_360,max_delays_ns,17.499
linosa_sce_360,period_ns,0.833
linosa_sce_360,power_mw,96.5251
linosa_sce_360,setup_slack_ns,0.042422
linosa_sce_360,synth_cells,27543
linosa_sce_360,timed_endpoints,34806
linosa_sce_360,window_rate,0.999687
linosa_sce_360,wire_length_um,429035
linosa_sce_5600,bench_bytes_per_cycle,7.9975
linosa_sce_5600,bench_cycles,7183
linosa_sce_5600,bench_latency_cycles,15
linosa_sce_5600,bench_traffic_end_ns,39726.2
linosa_sce_5600,bench_traffic_start_ns,33743.6
linosa_sce_5600,bench_window_bytes,8
linosa_sce_5600,cell_area_um2,6218.38
linosa_sce_5600,core_area_um2,39258.5
linosa_sce_5600,die_area_um2,40419
linosa_sce_5600,die_aspect,5
linosa_sce_5600,excepted_endpoints,1308
linosa_sce_5600,exceptions,18
linosa_sce_5600,hold_slack_ns,0.001979
linosa_sce_5600,max_delays_ns,17.142
linosa_sce_5600,period_ns,0.714
linosa_sce_5600,power_mw,112.939
linosa_sce_5600,setup_slack_ns,0.029411
linosa_sce_5600,synth_cells,26766
linosa_sce_5600,timed_endpoints,34180
linosa_sce_5600,window_rate,0.999687
linosa_sce_5600,wire_length_um,466294
linosa_sce_b0,bench_bytes_per_cycle,7.9975
linosa_sce_b0,bench_cycles,7183
linosa_sce_b0,bench_latency_cycles,15
linosa_sce_b0,bench_traffic_end_ns,39726.2
linosa_sce_b0,bench_traffic_start_ns,33743.6
linosa_sce_b0,bench_window_bytes,8
linosa_sce_b0,cell_area_um2,5841.29
linosa_sce_b0,core_area_um2,39258.5
linosa_sce_b0,die_area_um2,40419
linosa_sce_b0,die_aspect,5
linosa_sce_b0,eco_share,0.0203317
linosa_sce_b0,excepted_endpoints,1300
linosa_sce_b0,exceptions,18
linosa_sce_b0,hold_slack_ns,0.009867
linosa_sce_b0,max_delays_ns,17.499
linosa_sce_b0,period_ns,0.833
linosa_sce_b0,power_mw,95.7358
linosa_sce_b0,setup_slack_ns,0.014464
linosa_sce_b0,synth_cells,26856
linosa_sce_b0,timed_endpoints,34154
linosa_sce_b0,window_rate,0.999687
linosa_sce_b0,wire_length_um,450527
linosa_sce_b1,bench_bytes_per_cycle,7.9975
linosa_sce_b1,bench_cycles,7183
linosa_sce_b1,bench_latency_cycles,15
linosa_sce_b1,bench_traffic_end_ns,39726.2
linosa_sce_b1,bench_traffic_start_ns,33743.6
linosa_sce_b1,bench_window_bytes,8
linosa_sce_b1,cell_area_um2,5901.95
linosa_sce_b1,core_area_um2,39258.5
linosa_sce_b1,die_area_um2,40419
linosa_sce_b1,die_aspect,5
linosa_sce_b1,eco_share,0.0115324
linosa_sce_b1,excepted_endpoints,1304
linosa_sce_b1,exceptions,18
linosa_sce_b1,hold_slack_ns,0.009703
linosa_sce_b1,max_delays_ns,17.499
linosa_sce_b1,period_ns,0.833
linosa_sce_b1,power_mw,95.8711
linosa_sce_b1,setup_slack_ns,0.023395
linosa_sce_b1,synth_cells,26923
linosa_sce_b1,timed_endpoints,34410
linosa_sce_b1,window_rate,0.999687
linosa_sce_b1,wire_length_um,458927
linosa_sce_c0,bench_bytes_per_cycle,7.9975
linosa_sce_c0,bench_cycles,7183
linosa_sce_c0,bench_latency_cycles,15
linosa_sce_c0,bench_traffic_end_ns,39726.2
linosa_sce_c0,bench_traffic_start_ns,33743.6
linosa_sce_c0,bench_window_bytes,8
linosa_sce_c0,cell_area_um2,5960.71
linosa_sce_c0,core_area_um2,39258.5
linosa_sce_c0,die_area_um2,40419
linosa_sce_c0,die_aspect,5
linosa_sce_c0,eco_share,0.000869418
linosa_sce_c0,excepted_endpoints,1304
linosa_sce_c0,exceptions,18
linosa_sce_c0,hold_slack_ns,0.008428
linosa_sce_c0,max_delays_ns,17.499
linosa_sce_c0,period_ns,0.833
linosa_sce_c0,power_mw,95.9277
linosa_sce_c0,setup_slack_ns,0.023355
linosa_sce_c0,synth_cells,27556
linosa_sce_c0,timed_endpoints,34470
linosa_sce_c0,window_rate,0.999687
linosa_sce_c0,wire_length_um,459657
linosa_sce_c1,bench_bytes_per_cycle,7.9975
linosa_sce_c1,bench_cycles,7183
linosa_sce_c1,bench_latency_cycles,15
linosa_sce_c1,bench_traffic_end_ns,39726.2
linosa_sce_c1,bench_traffic_start_ns,33743.6
linosa_sce_c1,bench_window_bytes,8
linosa_sce_c1,cell_area_um2,5960.71
linosa_sce_c1,core_area_um2,39258.5
linosa_sce_c1,die_area_um2,40419
linosa_sce_c1,die_aspect,5
linosa_sce_c1,excepted_endpoints,1304
linosa_sce_c1,exceptions,18
linosa_sce_c1,hold_slack_ns,0.008428
linosa_sce_c1,max_delays_ns,17.499
linosa_sce_c1,period_ns,0.833
linosa_sce_c1,power_mw,95.9277
linosa_sce_c1,setup_slack_ns,0.023355
linosa_sce_c1,synth_cells,27543
linosa_sce_c1,timed_endpoints,34470
linosa_sce_c1,window_rate,0.999687
linosa_sce_c1,wire_length_um,459669
linosa_sce_d0,bench_bytes_per_cycle,7.9975
linosa_sce_d0,bench_cycles,7183
linosa_sce_d0,bench_idle_end_ns,40532.6
linosa_sce_d0,bench_idle_start_ns,40199.4
linosa_sce_d0,bench_latency_cycles,15
linosa_sce_d0,bench_traffic_end_ns,39726.2
linosa_sce_d0,bench_traffic_start_ns,33743.6
linosa_sce_d0,bench_window_bytes,8
linosa_sce_d0,cell_area_um2,6474.21
linosa_sce_d0,core_area_um2,39258.5
linosa_sce_d0,die_area_um2,40419
linosa_sce_d0,die_aspect,5
linosa_sce_d0,excepted_endpoints,1328
linosa_sce_d0,exceptions,18
linosa_sce_d0,hold_slack_ns,0.012932
linosa_sce_d0,max_delays_ns,17.499
linosa_sce_d0,period_ns,0.833
linosa_sce_d0,power_mw,90.7447
linosa_sce_d0,setup_slack_ns,0.013983
linosa_sce_d0,synth_cells,27890
linosa_sce_d0,timed_endpoints,34610
linosa_sce_d0,window_rate,0.999687
linosa_sce_d0,wire_length_um,473555
