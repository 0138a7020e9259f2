name,figure,value
fhc_slice,bench_hit_latency_cycles,6
fhc_slice,cell_area_um2,4521.86
fhc_slice,core_area_um2,17629.7
fhc_slice,die_area_um2,18223.8
fhc_slice,excepted_endpoints,0
fhc_slice,exceptions,4
fhc_slice,hold_slack_ns,0.005814
fhc_slice,period_ns,0.888
fhc_slice,power_mw,63.2147
fhc_slice,setup_slack_ns,0.028688
fhc_slice,synth_cells,20380
fhc_slice,timed_endpoints,29612
fhc_slice,wire_length_um,241605
