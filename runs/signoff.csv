name,figure,value
pxc,bench_latency_max_cycles,11
pxc,bench_pixels_per_lane_cycle,1
pxc,bench_stream_end_ns,66059.5
pxc,bench_stream_start_ns,31931.7
pxc,cell_area_um2,578710
pxc,core_area_um2,3.26897e+06
pxc,die_area_um2,3.35019e+06
pxc,excepted_endpoints,164
pxc,exceptions,12
pxc,hold_slack_ns,0.103194
pxc,max_delays_ns,41.666
pxc,period_ns,8.333
pxc,power_mw,107.831
pxc,setup_slack_ns,0.491041
pxc,synth_cells,23614
pxc,timed_endpoints,29400
pxc,wire_length_um,3.21306e+06
pxc133,bench_latency_max_cycles,11
pxc133,bench_pixels_per_lane_cycle,1
pxc133,bench_stream_end_ns,60318.8
pxc133,bench_stream_start_ns,29606.2
pxc133,cell_area_um2,587920
pxc133,core_area_um2,3.26897e+06
pxc133,die_area_um2,3.35019e+06
pxc133,excepted_endpoints,164
pxc133,exceptions,12
pxc133,hold_slack_ns,0.038732
pxc133,max_delays_ns,40.833
pxc133,period_ns,7.5
pxc133,power_mw,119.8
pxc133,setup_slack_ns,0.47229
pxc133,synth_cells,24011
pxc133,timed_endpoints,29406
pxc133,wire_length_um,3.24076e+06
pxc133lp,bench_latency_max_cycles,11
pxc133lp,bench_pixels_per_lane_cycle,1
pxc133lp,bench_stream_end_ns,60318.8
pxc133lp,bench_stream_start_ns,29606.2
pxc133lp,cell_area_um2,584233
pxc133lp,core_area_um2,3.26897e+06
pxc133lp,die_area_um2,3.35019e+06
pxc133lp,excepted_endpoints,164
pxc133lp,exceptions,12
pxc133lp,hold_slack_ns,0.07892
pxc133lp,max_delays_ns,40.833
pxc133lp,period_ns,7.5
pxc133lp,power_mw,113.844
pxc133lp,setup_slack_ns,0.414622
pxc133lp,synth_cells,22092
pxc133lp,timed_endpoints,29126
pxc133lp,wire_length_um,3.24597e+06
pxc_change1,bench_latency_max_cycles,11
pxc_change1,bench_pixels_per_lane_cycle,1
pxc_change1,bench_stream_end_ns,66059.5
pxc_change1,bench_stream_start_ns,31931.7
pxc_change1,cell_area_um2,578746
pxc_change1,core_area_um2,3.26897e+06
pxc_change1,die_area_um2,3.35019e+06
pxc_change1,excepted_endpoints,164
pxc_change1,exceptions,12
pxc_change1,hold_slack_ns,0.103194
pxc_change1,max_delays_ns,41.666
pxc_change1,period_ns,8.333
pxc_change1,power_mw,107.425
pxc_change1,setup_slack_ns,0.491029
pxc_change1,synth_cells,23599
pxc_change1,timed_endpoints,29400
pxc_change1,wire_length_um,3.21453e+06
pxc_change2,bench_latency_max_cycles,11
pxc_change2,bench_pixels_per_lane_cycle,1
pxc_change2,bench_stream_end_ns,66059.5
pxc_change2,bench_stream_start_ns,31931.7
pxc_change2,cell_area_um2,583174
pxc_change2,core_area_um2,3.26897e+06
pxc_change2,die_area_um2,3.35019e+06
pxc_change2,excepted_endpoints,164
pxc_change2,exceptions,12
pxc_change2,hold_slack_ns,0.103194
pxc_change2,max_delays_ns,41.666
pxc_change2,period_ns,8.333
pxc_change2,power_mw,107.427
pxc_change2,setup_slack_ns,0.490769
pxc_change2,synth_cells,23599
pxc_change2,timed_endpoints,29400
pxc_change2,wire_length_um,3.21585e+06
pxc_change3,bench_latency_max_cycles,11
pxc_change3,bench_pixels_per_lane_cycle,1
pxc_change3,bench_stream_end_ns,66059.5
pxc_change3,bench_stream_start_ns,31931.7
pxc_change3,cell_area_um2,583174
pxc_change3,core_area_um2,3.26897e+06
pxc_change3,die_area_um2,3.35019e+06
pxc_change3,excepted_endpoints,164
pxc_change3,exceptions,12
pxc_change3,hold_slack_ns,0.103194
pxc_change3,max_delays_ns,41.666
pxc_change3,period_ns,8.333
pxc_change3,power_mw,107.438
pxc_change3,setup_slack_ns,0.487617
pxc_change3,synth_cells,23680
pxc_change3,timed_endpoints,29406
pxc_change3,wire_length_um,3.21959e+06
pxc_change4,bench_latency_max_cycles,11
pxc_change4,bench_pixels_per_lane_cycle,1
pxc_change4,bench_stream_end_ns,66059.5
pxc_change4,bench_stream_start_ns,31931.7
pxc_change4,cell_area_um2,581321
pxc_change4,core_area_um2,3.26897e+06
pxc_change4,die_area_um2,3.35019e+06
pxc_change4,excepted_endpoints,164
pxc_change4,exceptions,12
pxc_change4,hold_slack_ns,0.045709
pxc_change4,max_delays_ns,41.666
pxc_change4,period_ns,8.333
pxc_change4,power_mw,109.789
pxc_change4,setup_slack_ns,0.413459
pxc_change4,synth_cells,23497
pxc_change4,timed_endpoints,28824
pxc_change4,wire_length_um,3.51997e+06
pxc_compact,bench_latency_max_cycles,11
pxc_compact,bench_pixels_per_lane_cycle,1
pxc_compact,bench_stream_end_ns,66059.5
pxc_compact,bench_stream_start_ns,31931.7
pxc_compact,cell_area_um2,556778
pxc_compact,core_area_um2,2.7522e+06
pxc_compact,die_area_um2,2.82675e+06
pxc_compact,excepted_endpoints,164
pxc_compact,exceptions,12
pxc_compact,hold_slack_ns,0.071484
pxc_compact,max_delays_ns,41.666
pxc_compact,period_ns,8.333
pxc_compact,power_mw,101.935
pxc_compact,setup_slack_ns,0.827512
pxc_compact,synth_cells,21296
pxc_compact,timed_endpoints,29136
pxc_compact,wire_length_um,3.0624e+06
pxc_x2,bench_latency_max_cycles,12
pxc_x2,bench_pixels_per_lane_cycle,1
pxc_x2,bench_stream_end_ns,100187
pxc_x2,bench_stream_start_ns,31931.7
pxc_x2,cell_area_um2,441893
pxc_x2,core_area_um2,2.99924e+06
pxc_x2,die_area_um2,3.07705e+06
pxc_x2,excepted_endpoints,164
pxc_x2,exceptions,12
pxc_x2,hold_slack_ns,0.088196
pxc_x2,max_delays_ns,41.666
pxc_x2,period_ns,8.333
pxc_x2,power_mw,54.3023
pxc_x2,setup_slack_ns,0.952923
pxc_x2,synth_cells,17112
pxc_x2,timed_endpoints,22366
pxc_x2,wire_length_um,2.85198e+06
