name,figure,value
evr_slice,bench_decision_latency_cycles,6
evr_slice,bench_half_rows_per_kcycle,500
evr_slice,cell_area_um2,2640.32
evr_slice,core_area_um2,18317.6
evr_slice,die_area_um2,19098.9
evr_slice,excepted_endpoints,8156
evr_slice,exceptions,14
evr_slice,hold_slack_ns,0.014077
evr_slice,max_delays_ns,1.976
evr_slice,period_ns,1.176
evr_slice,power_mw,50.359
evr_slice,setup_slack_ns,0.110846
evr_slice,synth_cells,14063
evr_slice,timed_endpoints,15860
evr_slice,wire_length_um,162612
