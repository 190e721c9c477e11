name,figure,value
ul_track_pc-base,bench_command_latency_cycles,14
ul_track_pc-base,bench_cycles,30132
ul_track_pc-base,bench_report_interval_cycles,3
ul_track_pc-base,bench_search_stall_cycles,0
ul_track_pc-base,cell_area_um2,957820
ul_track_pc-base,core_area_um2,3.36154e+06
ul_track_pc-base,die_area_um2,3.44588e+06
ul_track_pc-base,excepted_endpoints,9500
ul_track_pc-base,exceptions,11
ul_track_pc-base,hold_slack_ns,0.050393
ul_track_pc-base,max_delays_ns,69.645
ul_track_pc-base,period_ns,9.645
ul_track_pc-base,power_mw,33.248
ul_track_pc-base,setup_slack_ns,0.067111
ul_track_pc-base,synth_cells,90976
ul_track_pc-base,timed_endpoints,43039
ul_track_pc-base,wire_length_um,4.1858e+06
ul_track_pc-strip,bench_command_latency_cycles,14
ul_track_pc-strip,bench_cycles,30132
ul_track_pc-strip,bench_report_interval_cycles,3
ul_track_pc-strip,bench_search_stall_cycles,0
ul_track_pc-strip,cell_area_um2,960645
ul_track_pc-strip,core_area_um2,3.07114e+06
ul_track_pc-strip,die_area_um2,3.15872e+06
ul_track_pc-strip,excepted_endpoints,9558
ul_track_pc-strip,exceptions,11
ul_track_pc-strip,hold_slack_ns,0.050019
ul_track_pc-strip,max_delays_ns,69.645
ul_track_pc-strip,period_ns,9.645
ul_track_pc-strip,power_mw,34.0311
ul_track_pc-strip,setup_slack_ns,0.066985
ul_track_pc-strip,synth_cells,90976
ul_track_pc-strip,timed_endpoints,43067
ul_track_pc-strip,wire_length_um,4.59274e+06
