name,figure,value
salina_rb,bench_busy_end_ns,158852
salina_rb,bench_busy_start_ns,130934
salina_rb,bench_idle_end_ns,174850
salina_rb,bench_idle_start_ns,159852
salina_rb,bench_request_latency_cycles,29
salina_rb,bench_share_latency_cycles,3
salina_rb,bench_throughput_pct,100
salina_rb,cell_area_um2,1.42243e+06
salina_rb,core_area_um2,3.61455e+06
salina_rb,die_area_um2,3.70904e+06
salina_rb,die_aspect,1.5
salina_rb,excepted_endpoints,0
salina_rb,exceptions,4
salina_rb,hold_slack_ns,0.021098
salina_rb,period_ns,7.142
salina_rb,power_mw,120.471
salina_rb,setup_slack_ns,0.050157
salina_rb,synth_cells,57785
salina_rb,timed_endpoints,61092
salina_rb,wire_length_um,5.57179e+06
salina_rb-eco,bench_busy_end_ns,158852
salina_rb-eco,bench_busy_start_ns,130934
salina_rb-eco,bench_idle_end_ns,174850
salina_rb-eco,bench_idle_start_ns,159852
salina_rb-eco,bench_request_latency_cycles,29
salina_rb-eco,bench_share_latency_cycles,3
salina_rb-eco,bench_silent_request_latency_cycles,30
salina_rb-eco,bench_silent_share_latency_cycles,3
salina_rb-eco,bench_silent_throughput_pct,100
salina_rb-eco,bench_throughput_pct,100
salina_rb-eco,cell_area_um2,1.44396e+06
salina_rb-eco,core_area_um2,3.61455e+06
salina_rb-eco,die_area_um2,3.70904e+06
salina_rb-eco,die_aspect,1.5
salina_rb-eco,excepted_endpoints,0
salina_rb-eco,exceptions,4
salina_rb-eco,hold_slack_ns,0.035373
salina_rb-eco,period_ns,7.142
salina_rb-eco,power_mw,121.069
salina_rb-eco,setup_slack_ns,0.043647
salina_rb-eco,synth_cells,59115
salina_rb-eco,timed_endpoints,61236
salina_rb-eco,wire_length_um,5.81484e+06
