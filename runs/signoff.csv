name,figure,value
ul_track_pc-base,bench_command_latency_cycles,14
ul_track_pc-base,bench_cycles,30132
ul_track_pc-base,bench_report_interval_cycles,3
ul_track_pc-base,bench_search_stall_cycles,0
ul_track_pc-base,cell_area_um2,986930
ul_track_pc-base,core_area_um2,3.36154e+06
ul_track_pc-base,die_area_um2,3.44588e+06
ul_track_pc-base,excepted_endpoints,9542
ul_track_pc-base,exceptions,11
ul_track_pc-base,hold_slack_ns,0.043829
ul_track_pc-base,max_delays_ns,69.645
ul_track_pc-base,period_ns,9.645
ul_track_pc-base,power_mw,32.6818
ul_track_pc-base,setup_slack_ns,0.124511
ul_track_pc-base,synth_cells,89752
ul_track_pc-base,timed_endpoints,43146
ul_track_pc-base,wire_length_um,4.41543e+06
ul_track_pc-base_tpc_alternate,bench_command_latency_cycles,14
ul_track_pc-base_tpc_alternate,bench_cycles,30132
ul_track_pc-base_tpc_alternate,bench_report_interval_cycles,3
ul_track_pc-base_tpc_alternate,bench_search_stall_cycles,0
ul_track_pc-base_tpc_alternate,cell_area_um2,969367
ul_track_pc-base_tpc_alternate,core_area_um2,3.36154e+06
ul_track_pc-base_tpc_alternate,die_area_um2,3.44588e+06
ul_track_pc-base_tpc_alternate,excepted_endpoints,9516
ul_track_pc-base_tpc_alternate,exceptions,11
ul_track_pc-base_tpc_alternate,hold_slack_ns,0.042794
ul_track_pc-base_tpc_alternate,max_delays_ns,69.645
ul_track_pc-base_tpc_alternate,period_ns,9.645
ul_track_pc-base_tpc_alternate,power_mw,32.7574
ul_track_pc-base_tpc_alternate,setup_slack_ns,0.234248
ul_track_pc-base_tpc_alternate,synth_cells,53630
ul_track_pc-base_tpc_alternate,timed_endpoints,42972
ul_track_pc-base_tpc_alternate,wire_length_um,4.38588e+06
ul_track_pc-strip,bench_command_latency_cycles,14
ul_track_pc-strip,bench_cycles,30132
ul_track_pc-strip,bench_report_interval_cycles,3
ul_track_pc-strip,bench_search_stall_cycles,0
ul_track_pc-strip,cell_area_um2,993088
ul_track_pc-strip,core_area_um2,3.07114e+06
ul_track_pc-strip,die_area_um2,3.15872e+06
ul_track_pc-strip,excepted_endpoints,9560
ul_track_pc-strip,exceptions,11
ul_track_pc-strip,hold_slack_ns,0.031702
ul_track_pc-strip,max_delays_ns,69.645
ul_track_pc-strip,period_ns,9.645
ul_track_pc-strip,power_mw,33.2552
ul_track_pc-strip,setup_slack_ns,0.016843
ul_track_pc-strip,synth_cells,89752
ul_track_pc-strip,timed_endpoints,43162
ul_track_pc-strip,wire_length_um,4.82682e+06
ul_track_pc-strip_tpc_alternate,bench_command_latency_cycles,14
ul_track_pc-strip_tpc_alternate,bench_cycles,30132
ul_track_pc-strip_tpc_alternate,bench_report_interval_cycles,3
ul_track_pc-strip_tpc_alternate,bench_search_stall_cycles,0
ul_track_pc-strip_tpc_alternate,cell_area_um2,975899
ul_track_pc-strip_tpc_alternate,core_area_um2,3.07114e+06
ul_track_pc-strip_tpc_alternate,die_area_um2,3.15872e+06
ul_track_pc-strip_tpc_alternate,excepted_endpoints,9542
ul_track_pc-strip_tpc_alternate,exceptions,11
ul_track_pc-strip_tpc_alternate,hold_slack_ns,0.050593
ul_track_pc-strip_tpc_alternate,max_delays_ns,69.645
ul_track_pc-strip_tpc_alternate,period_ns,9.645
ul_track_pc-strip_tpc_alternate,power_mw,33.2458
ul_track_pc-strip_tpc_alternate,setup_slack_ns,0.123864
ul_track_pc-strip_tpc_alternate,synth_cells,53630
ul_track_pc-strip_tpc_alternate,timed_endpoints,43006
ul_track_pc-strip_tpc_alternate,wire_length_um,4.84671e+06
