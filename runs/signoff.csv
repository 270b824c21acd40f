name,figure,value
longridge_dptx,bench_lane_bits_per_lclk,16
longridge_dptx,bench_px_ready_low_cycles,0
longridge_dptx,bench_workload_from_ns,5299
longridge_dptx,bench_workload_to_ns,22454.6
longridge_dptx,cell_area_um2,7945.37
longridge_dptx,core_area_um2,25811.8
longridge_dptx,die_area_um2,26516.3
longridge_dptx,excepted_endpoints,147
longridge_dptx,exceptions,16
longridge_dptx,hold_slack_ns,0.009393
longridge_dptx,max_delays_ns,3.4
longridge_dptx,period_ns,0.8
longridge_dptx,power_mw,57.9789
longridge_dptx,setup_slack_ns,0.051139
longridge_dptx,synth_cells,34972
longridge_dptx,timed_endpoints,56836
longridge_dptx,wire_length_um,500599
longridge_dptx-eco,bench_lane_bits_per_lclk,16
longridge_dptx-eco,bench_px_ready_low_cycles,0
longridge_dptx-eco,bench_workload_from_ns,5299
longridge_dptx-eco,bench_workload_to_ns,22454.6
longridge_dptx-eco,cell_area_um2,8616.5
longridge_dptx-eco,core_area_um2,27434.4
longridge_dptx-eco,die_area_um2,28160.6
longridge_dptx-eco,excepted_endpoints,147
longridge_dptx-eco,exceptions,16
longridge_dptx-eco,hold_slack_ns,0.006276
longridge_dptx-eco,max_delays_ns,3.4
longridge_dptx-eco,period_ns,0.8
longridge_dptx-eco,power_mw,98.4662
longridge_dptx-eco,setup_slack_ns,0.059723
longridge_dptx-eco,synth_cells,46986
longridge_dptx-eco,timed_endpoints,56036
longridge_dptx-eco,wire_length_um,548956
longridge_dptx_13,bench_lane_bits_per_lclk,16
longridge_dptx_13,bench_px_ready_low_cycles,0
longridge_dptx_13,bench_workload_from_ns,5299
longridge_dptx_13,bench_workload_to_ns,22454.6
longridge_dptx_13,cell_area_um2,7945.37
longridge_dptx_13,core_area_um2,25811.8
longridge_dptx_13,die_area_um2,26516.3
longridge_dptx_13,excepted_endpoints,147
longridge_dptx_13,exceptions,16
longridge_dptx_13,hold_slack_ns,0.009393
longridge_dptx_13,max_delays_ns,3.4
longridge_dptx_13,period_ns,0.8
longridge_dptx_13,power_mw,57.9811
longridge_dptx_13,setup_slack_ns,0.051148
longridge_dptx_13,synth_cells,35006
longridge_dptx_13,timed_endpoints,56840
longridge_dptx_13,wire_length_um,501021
longridge_dptx_compact,bench_lane_bits_per_lclk,16
longridge_dptx_compact,bench_px_ready_low_cycles,0
longridge_dptx_compact,bench_workload_from_ns,5299
longridge_dptx_compact,bench_workload_to_ns,22454.6
longridge_dptx_compact,cell_area_um2,7826.28
longridge_dptx_compact,core_area_um2,21758
longridge_dptx_compact,die_area_um2,22405.6
longridge_dptx_compact,excepted_endpoints,1278
longridge_dptx_compact,exceptions,17
longridge_dptx_compact,hold_slack_ns,0.001631
longridge_dptx_compact,max_delays_ns,5.02
longridge_dptx_compact,period_ns,0.8
longridge_dptx_compact,power_mw,57.8195
longridge_dptx_compact,setup_slack_ns,0.028683
longridge_dptx_compact,synth_cells,34478
longridge_dptx_compact,timed_endpoints,57142
longridge_dptx_compact,wire_length_um,466635
longridge_dptx_uhd,bench_lane_bits_per_lclk,16
longridge_dptx_uhd,bench_px_ready_low_cycles,0
longridge_dptx_uhd,bench_workload_from_ns,5299
longridge_dptx_uhd,bench_workload_to_ns,22454.6
longridge_dptx_uhd,cell_area_um2,8153.94
longridge_dptx_uhd,core_area_um2,36891.9
longridge_dptx_uhd,die_area_um2,37731.2
longridge_dptx_uhd,excepted_endpoints,147
longridge_dptx_uhd,exceptions,16
longridge_dptx_uhd,hold_slack_ns,0.008737
longridge_dptx_uhd,max_delays_ns,3.4
longridge_dptx_uhd,period_ns,0.8
longridge_dptx_uhd,power_mw,58.4621
longridge_dptx_uhd,setup_slack_ns,0.048333
longridge_dptx_uhd,synth_cells,35605
longridge_dptx_uhd,timed_endpoints,59244
longridge_dptx_uhd,wire_length_um,550356
longridge_dptx_uhd_1500,bench_lane_bits_per_lclk,16
longridge_dptx_uhd_1500,bench_px_ready_low_cycles,0
longridge_dptx_uhd_1500,bench_workload_from_ns,5292
longridge_dptx_uhd_1500,bench_workload_to_ns,22447.9
longridge_dptx_uhd_1500,cell_area_um2,8190.43
longridge_dptx_uhd_1500,core_area_um2,36891.9
longridge_dptx_uhd_1500,die_area_um2,37731.2
longridge_dptx_uhd_1500,excepted_endpoints,1279
longridge_dptx_uhd_1500,exceptions,17
longridge_dptx_uhd_1500,hold_slack_ns,0.008946
longridge_dptx_uhd_1500,max_delays_ns,4.50013
longridge_dptx_uhd_1500,period_ns,0.6667
longridge_dptx_uhd_1500,power_mw,63.6113
longridge_dptx_uhd_1500,setup_slack_ns,0.007359
longridge_dptx_uhd_1500,synth_cells,35800
longridge_dptx_uhd_1500,timed_endpoints,59258
longridge_dptx_uhd_1500,wire_length_um,604856
