name,figure,value
evr_slice,bench_decision_latency_cycles,6
evr_slice,bench_half_rows_per_kcycle,500
evr_slice,bench_half_rows_per_kcycle_worst,500
evr_slice,cell_area_um2,2554.36
evr_slice,core_area_um2,18317.6
evr_slice,die_area_um2,19098.9
evr_slice,excepted_endpoints,7990
evr_slice,exceptions,14
evr_slice,hold_slack_ns,0.010235
evr_slice,max_delays_ns,1.976
evr_slice,period_ns,1.176
evr_slice,power_mw,50.296
evr_slice,setup_slack_ns,0.131452
evr_slice,synth_cells,13951
evr_slice,timed_endpoints,15664
evr_slice,wire_length_um,161992
evr_top,bench_lost_events,0
evr_top,bench_storm_events_per_kcycle,1000
evr_top,bench_storm_window_end_ns,16887
evr_top,bench_storm_window_start_ns,5127
evr_top,cell_area_um2,2880.54
evr_top,core_area_um2,178747
evr_top,die_area_um2,180779
evr_top,excepted_endpoints,15076
evr_top,exceptions,16
evr_top,hold_slack_ns,0.009204
evr_top,max_delays_ns,14.308
evr_top,period_ns,1.176
evr_top,power_mw,405.825
evr_top,setup_slack_ns,0.100399
evr_top,synth_cells,11810
evr_top,timed_endpoints,21966
evr_top,wire_length_um,359678
