name,figure,value
ul_track_pc-base,bench_command_latency_cycles,14
ul_track_pc-base,bench_cycles,30132
ul_track_pc-base,bench_report_interval_cycles,3
ul_track_pc-base,bench_search_stall_cycles,0
ul_track_pc-base,cell_area_um2,1.00022e+06
ul_track_pc-base,core_area_um2,3.36154e+06
ul_track_pc-base,die_area_um2,3.44588e+06
ul_track_pc-base,excepted_endpoints,9394
ul_track_pc-base,exceptions,11
ul_track_pc-base,hold_slack_ns,0.049869
ul_track_pc-base,max_delays_ns,69.645
ul_track_pc-base,period_ns,9.645
ul_track_pc-base,power_mw,39.4282
ul_track_pc-base,setup_slack_ns,0.065332
ul_track_pc-base,synth_cells,90976
ul_track_pc-base,timed_endpoints,42717
ul_track_pc-base,wire_length_um,4.24864e+06
ul_track_pc-strip,bench_command_latency_cycles,14
ul_track_pc-strip,bench_cycles,30132
ul_track_pc-strip,bench_report_interval_cycles,3
ul_track_pc-strip,bench_search_stall_cycles,0
ul_track_pc-strip,cell_area_um2,1.00695e+06
ul_track_pc-strip,core_area_um2,3.07114e+06
ul_track_pc-strip,die_area_um2,3.15872e+06
ul_track_pc-strip,excepted_endpoints,9404
ul_track_pc-strip,exceptions,11
ul_track_pc-strip,hold_slack_ns,0.049127
ul_track_pc-strip,max_delays_ns,69.645
ul_track_pc-strip,period_ns,9.645
ul_track_pc-strip,power_mw,40.8515
ul_track_pc-strip,setup_slack_ns,0.061569
ul_track_pc-strip,synth_cells,90976
ul_track_pc-strip,timed_endpoints,42722
ul_track_pc-strip,wire_length_um,4.65485e+06
