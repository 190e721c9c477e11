name,figure,value
ul_track_pc-base,bench_command_latency_cycles,14
ul_track_pc-base,bench_cycles,30132
ul_track_pc-base,bench_report_interval_cycles,3
ul_track_pc-base,bench_search_stall_cycles,0
ul_track_pc-base,cell_area_um2,1.01504e+06
ul_track_pc-base,core_area_um2,3.36154e+06
ul_track_pc-base,die_area_um2,3.44588e+06
ul_track_pc-base,excepted_endpoints,9404
ul_track_pc-base,exceptions,11
ul_track_pc-base,hold_slack_ns,-0.018132
ul_track_pc-base,max_delays_ns,69.645
ul_track_pc-base,period_ns,9.645
ul_track_pc-base,power_mw,41.8636
ul_track_pc-base,setup_slack_ns,-0.435048
ul_track_pc-base,synth_cells,90976
ul_track_pc-base,timed_endpoints,42722
ul_track_pc-base,wire_length_um,4.21953e+06
