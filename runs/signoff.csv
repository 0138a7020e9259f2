name,figure,value
fhc_slice,bench_hit_latency_cycles,6
fhc_slice,cell_area_um2,4312.44
fhc_slice,core_area_um2,17629.7
fhc_slice,die_area_um2,18223.8
fhc_slice,excepted_endpoints,0
fhc_slice,exceptions,4
fhc_slice,hold_slack_ns,0.008063
fhc_slice,period_ns,0.888
fhc_slice,power_mw,63.2078
fhc_slice,setup_slack_ns,0.066627
fhc_slice,synth_cells,19656
fhc_slice,timed_endpoints,28704
fhc_slice,wire_length_um,235121
fhc_slice-a1,bench_hit_latency_cycles,6
fhc_slice-a1,cell_area_um2,4312.44
fhc_slice-a1,core_area_um2,17629.7
fhc_slice-a1,die_area_um2,18223.8
fhc_slice-a1,excepted_endpoints,0
fhc_slice-a1,exceptions,4
fhc_slice-a1,hold_slack_ns,0.008063
fhc_slice-a1,period_ns,0.888
fhc_slice-a1,power_mw,63.2082
fhc_slice-a1,setup_slack_ns,0.066695
fhc_slice-a1,synth_cells,19623
fhc_slice-a1,timed_endpoints,28704
fhc_slice-a1,wire_length_um,235228
fhc_top,bench_hot_handle_recovery_cycles,81
fhc_top,bench_hot_handle_worst_recovery_cycles,87
fhc_top,bench_lookup_interval_128b_cycles,10
fhc_top,bench_lookup_interval_32b_cycles,4
fhc_top,cell_area_um2,10830.2
fhc_top,core_area_um2,100588
fhc_top,die_area_um2,102072
fhc_top,excepted_endpoints,1032
fhc_top,exceptions,20
fhc_top,hold_slack_ns,0.004145
fhc_top,max_delays_ns,19.888
fhc_top,period_ns,0.888
fhc_top,power_mw,299.769
fhc_top,setup_slack_ns,0.009565
fhc_top,synth_cells,42551
fhc_top,timed_endpoints,76168
fhc_top,wire_length_um,913324
fhc_top-a1,bench_hot_handle_recovery_cycles,100
fhc_top-a1,bench_hot_handle_worst_recovery_cycles,112
fhc_top-a1,bench_lookup_interval_128b_cycles,10
fhc_top-a1,bench_lookup_interval_32b_cycles,4
fhc_top-a1,cell_area_um2,10830.2
fhc_top-a1,core_area_um2,100588
fhc_top-a1,die_area_um2,102072
fhc_top-a1,excepted_endpoints,1032
fhc_top-a1,exceptions,20
fhc_top-a1,hold_slack_ns,0.004145
fhc_top-a1,max_delays_ns,19.888
fhc_top-a1,period_ns,0.888
fhc_top-a1,power_mw,299.779
fhc_top-a1,setup_slack_ns,0.0066
fhc_top-a1,synth_cells,42516
fhc_top-a1,timed_endpoints,76168
fhc_top-a1,wire_length_um,914197
