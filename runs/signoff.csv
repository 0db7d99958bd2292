name,figure,value
upl_lane,bench_correlators,12
upl_lane,bench_error_latency_cycles,5
upl_lane,bench_search_pairs_per_cycle,764.5
upl_lane,bench_search_window_end_ns,38889
upl_lane,bench_search_window_start_ns,18875
upl_lane,cell_area_um2,4780.04
upl_lane,core_area_um2,13482.5
upl_lane,die_area_um2,13991
upl_lane,excepted_endpoints,0
upl_lane,exceptions,2
upl_lane,hold_slack_ns,0.016213
upl_lane,period_ns,1
upl_lane,power_mw,24.4025
upl_lane,search_pairs_per_correlator,63.7083
upl_lane,setup_slack_ns,0.051723
upl_lane,synth_cells,25812
upl_lane,timed_endpoints,25806
upl_lane,wire_length_um,201819
upl_top,bench_core_reset_clear_edges,0
upl_top,bench_correlators,12
upl_top,bench_error_latency_cycles,5
upl_top,bench_search_pairs_per_cycle,762.8
upl_top,bench_search_window_end_ns,39054
upl_top,bench_search_window_start_ns,27016
upl_top,cell_area_um2,3604.53
upl_top,core_area_um2,138569
upl_top,die_area_um2,141275
upl_top,excepted_endpoints,9262
upl_top,exceptions,15
upl_top,hold_slack_ns,0.011809
upl_top,max_delays_ns,29.6
upl_top,period_ns,1
upl_top,power_mw,200.02
upl_top,search_pairs_per_correlator,63.5667
upl_top,setup_slack_ns,0.071347
upl_top,synth_cells,14805
upl_top,timed_endpoints,30632
upl_top,wire_length_um,371994
