name,figure,value
evr_slice,bench_decision_latency_cycles,6
evr_slice,bench_half_rows_per_kcycle,500
evr_slice,bench_half_rows_per_kcycle_worst,500
evr_slice,cell_area_um2,2655.06
evr_slice,core_area_um2,18450.3
evr_slice,die_area_um2,19236.3
evr_slice,excepted_endpoints,8216
evr_slice,exceptions,14
evr_slice,hold_slack_ns,0.012993
evr_slice,max_delays_ns,1.976
evr_slice,period_ns,1.176
evr_slice,power_mw,50.4249
evr_slice,setup_slack_ns,0.109925
evr_slice,synth_cells,14846
evr_slice,timed_endpoints,15958
evr_slice,wire_length_um,163088
evr_top,bench_lost_events,0
evr_top,bench_storm_events_per_kcycle,1000
evr_top,bench_storm_window_end_ns,16887
evr_top,bench_storm_window_start_ns,5127
evr_top,cell_area_um2,2805.57
evr_top,core_area_um2,179923
evr_top,die_area_um2,181961
evr_top,excepted_endpoints,15076
evr_top,exceptions,16
evr_top,hold_slack_ns,0.007541
evr_top,max_delays_ns,14.308
evr_top,period_ns,1.176
evr_top,power_mw,406.717
evr_top,setup_slack_ns,0.14435
evr_top,synth_cells,11810
evr_top,timed_endpoints,21966
evr_top,wire_length_um,323846
