name,figure,value
sbr,bench_event_rate,1
sbr,bench_fill_lanes,2
sbr,bench_fill_rate,1
sbr,bench_latency_cycles,9
sbr,cell_area_um2,16765
sbr,core_area_um2,68510.7
sbr,die_area_um2,71344.8
sbr,excepted_endpoints,0
sbr,exceptions,2
sbr,fill_rate_per_lane,0.5
sbr,hold_slack_ns,-0.360911
sbr,period_ns,1.111
sbr,power_mw,163.515
sbr,setup_slack_ns,-0.756189
sbr,synth_cells,89023
sbr,timed_endpoints,65178
sbr,wire_length_um,1.4518e+06
