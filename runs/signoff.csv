name,figure,value
sbr,bench_event_rate,1
sbr,bench_fill_lanes,2
sbr,bench_fill_rate,1
sbr,bench_latency_cycles,9
sbr,cell_area_um2,15600.8
sbr,core_area_um2,68157.4
sbr,die_area_um2,71007.9
sbr,excepted_endpoints,0
sbr,exceptions,2
sbr,fill_rate_per_lane,0.5
sbr,hold_slack_ns,-0.009526
sbr,period_ns,1.111
sbr,power_mw,162.483
sbr,setup_slack_ns,-0.334083
sbr,synth_cells,87170
sbr,timed_endpoints,65478
sbr,wire_length_um,1.14758e+06
