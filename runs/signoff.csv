name,figure,value
sbr,bench_event_rate,1
sbr,bench_fill_lanes,2
sbr,bench_fill_rate,1
sbr,bench_latency_cycles,9
sbr,cell_area_um2,15729.1
sbr,core_area_um2,68973.2
sbr,die_area_um2,71822.5
sbr,excepted_endpoints,0
sbr,exceptions,1
sbr,fill_rate_per_lane,0.5
sbr,hold_slack_ns,-0.002015
sbr,period_ns,1.111
sbr,power_mw,161.442
sbr,setup_slack_ns,-0.026311
sbr,synth_cells,90052
sbr,timed_endpoints,83125
sbr,wire_length_um,1.3514e+06
sbr_eco1,bench_event_rate,1
sbr_eco1,bench_fill_lanes,2
sbr_eco1,bench_fill_rate,1
sbr_eco1,bench_latency_cycles,9
sbr_eco1,cell_area_um2,15892.8
sbr_eco1,core_area_um2,68973.2
sbr_eco1,die_area_um2,71822.5
sbr_eco1,excepted_endpoints,0
sbr_eco1,exceptions,1
sbr_eco1,fill_rate_per_lane,0.5
sbr_eco1,hold_slack_ns,-0.003428
sbr_eco1,period_ns,1.111
sbr_eco1,power_mw,162.002
sbr_eco1,setup_slack_ns,-0.243249
sbr_eco1,synth_cells,90338
sbr_eco1,timed_endpoints,83125
sbr_eco1,wire_length_um,1.41768e+06
sbr_eco2,bench_event_rate,1
sbr_eco2,bench_fill_lanes,2
sbr_eco2,bench_fill_rate,1
sbr_eco2,bench_latency_cycles,9
sbr_eco2,cell_area_um2,15624.2
sbr_eco2,core_area_um2,68973.2
sbr_eco2,die_area_um2,71822.5
sbr_eco2,excepted_endpoints,0
sbr_eco2,exceptions,2
sbr_eco2,fill_rate_per_lane,0.5
sbr_eco2,hold_slack_ns,-0.011211
sbr_eco2,period_ns,1.111
sbr_eco2,power_mw,161.643
sbr_eco2,setup_slack_ns,-0.32073
sbr_eco2,synth_cells,89936
sbr_eco2,timed_endpoints,67158
sbr_eco2,wire_length_um,1.3696e+06
