name,figure,value
evr_slice,bench_decision_latency_cycles,6
evr_slice,bench_half_rows_per_kcycle,500
evr_slice,bench_half_rows_per_kcycle_worst,500
evr_slice,cell_area_um2,4829.61
evr_slice,core_area_um2,22432.4
evr_slice,die_area_um2,23358.3
evr_slice,excepted_endpoints,8226
evr_slice,exceptions,14
evr_slice,hold_slack_ns,0.013545
evr_slice,max_delays_ns,1.976
evr_slice,period_ns,1.176
evr_slice,power_mw,54.4896
evr_slice,setup_slack_ns,0.048521
evr_slice,synth_cells,21123
evr_slice,timed_endpoints,33285
evr_slice,wire_length_um,249410
evr_slice_eco,bench_decision_latency_cycles,6
evr_slice_eco,bench_half_rows_per_kcycle,500
evr_slice_eco,bench_half_rows_per_kcycle_worst,500
evr_slice_eco,cell_area_um2,4843.99
evr_slice_eco,core_area_um2,22432.4
evr_slice_eco,die_area_um2,23358.3
evr_slice_eco,excepted_endpoints,8242
evr_slice_eco,exceptions,14
evr_slice_eco,hold_slack_ns,0.012309
evr_slice_eco,max_delays_ns,1.976
evr_slice_eco,period_ns,1.176
evr_slice_eco,power_mw,54.506
evr_slice_eco,setup_slack_ns,0.064659
evr_slice_eco,synth_cells,21225
evr_slice_eco,timed_endpoints,33296
evr_slice_eco,wire_length_um,254996
evr_top,bench_edge_decisions_free,28
evr_top,bench_edge_decisions_judged,987
evr_top,bench_lost_events,0
evr_top,bench_storm_events_per_kcycle,1000
evr_top,bench_storm_window_end_ns,16887
evr_top,bench_storm_window_start_ns,5127
evr_top,cell_area_um2,2924.21
evr_top,core_area_um2,215201
evr_top,die_area_um2,217408
evr_top,excepted_endpoints,15076
evr_top,exceptions,16
evr_top,hold_slack_ns,0.011367
evr_top,max_delays_ns,14.268
evr_top,period_ns,1.176
evr_top,power_mw,439.444
evr_top,setup_slack_ns,0.138306
evr_top,synth_cells,11827
evr_top,timed_endpoints,22676
evr_top,wire_length_um,393584
evr_top_eco,bench_edge_decisions_free,28
evr_top_eco,bench_edge_decisions_judged,987
evr_top_eco,bench_lost_events,0
evr_top_eco,bench_storm_events_per_kcycle,1000
evr_top_eco,bench_storm_window_end_ns,16887
evr_top_eco,bench_storm_window_start_ns,5127
evr_top_eco,cell_area_um2,2913.73
evr_top_eco,core_area_um2,215201
evr_top_eco,die_area_um2,217408
evr_top_eco,excepted_endpoints,15076
evr_top_eco,exceptions,16
evr_top_eco,hold_slack_ns,0.011764
evr_top_eco,max_delays_ns,14.268
evr_top_eco,period_ns,1.176
evr_top_eco,power_mw,439.538
evr_top_eco,setup_slack_ns,0.116857
evr_top_eco,synth_cells,11827
evr_top_eco,timed_endpoints,22676
evr_top_eco,wire_length_um,383835
