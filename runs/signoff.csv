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
salina_rb6,bench_busy_end_ns,195077
salina_rb6,bench_busy_start_ns,166701
salina_rb6,bench_first_event_request_latency_cycles,29
salina_rb6,bench_idle_end_ns,211160
salina_rb6,bench_idle_start_ns,196162
salina_rb6,bench_request_latency_cycles,29
salina_rb6,bench_share_ahead_east_stale_words,0
salina_rb6,bench_share_ahead_east_words_in_masks,4
salina_rb6,bench_share_ahead_request_latency_cycles,29
salina_rb6,bench_share_ahead_west_stale_words,0
salina_rb6,bench_share_ahead_west_words_in_masks,4
salina_rb6,bench_share_held_behind_east_stale_words,1
salina_rb6,bench_share_held_behind_east_words_in_masks,4
salina_rb6,bench_share_held_behind_stale_words,1
salina_rb6,bench_share_held_behind_words_in_masks,4
salina_rb6,bench_share_held_disabled_stale_words,5
salina_rb6,bench_share_held_full_stale_words,0
salina_rb6,bench_share_held_full_words_in_masks,7
salina_rb6,bench_share_held_older_stale_words,0
salina_rb6,bench_share_held_ready_low_cycles,13
salina_rb6,bench_share_held_two_ahead_end_first_stale_words,0
salina_rb6,bench_share_held_two_ahead_end_first_words_in_masks,4
salina_rb6,bench_share_held_two_ahead_stale_words,0
salina_rb6,bench_share_held_two_ahead_words_in_masks,4
salina_rb6,bench_share_latency_cycles,3
salina_rb6,bench_share_rate_22_clu_ready_low_cycles,0
salina_rb6,bench_share_rate_22_request_latency_cycles,29
salina_rb6,bench_share_rate_22_she_in_ready_low_cycles,0
salina_rb6,bench_share_rate_22_shw_in_ready_low_cycles,0
salina_rb6,bench_share_rate_22_throughput_pct,100
salina_rb6,bench_share_rate_28_clu_ready_low_cycles,0
salina_rb6,bench_share_rate_28_request_latency_cycles,29
salina_rb6,bench_share_rate_28_she_in_ready_low_cycles,0
salina_rb6,bench_share_rate_28_shw_in_ready_low_cycles,0
salina_rb6,bench_share_rate_28_throughput_pct,100
salina_rb6,bench_share_rate_40_clu_ready_low_cycles,0
salina_rb6,bench_share_rate_40_request_latency_cycles,29
salina_rb6,bench_share_rate_40_she_in_ready_low_cycles,0
salina_rb6,bench_share_rate_40_shw_in_ready_low_cycles,0
salina_rb6,bench_share_rate_40_throughput_pct,100
salina_rb6,bench_silent_request_latency_cycles,30
salina_rb6,bench_silent_share_latency_cycles,3
salina_rb6,bench_silent_throughput_pct,100
salina_rb6,bench_throughput_pct,100
salina_rb6,cell_area_um2,1.76933e+06
salina_rb6,core_area_um2,4.35297e+06
salina_rb6,die_area_um2,4.45661e+06
salina_rb6,die_aspect,1.5
salina_rb6,excepted_endpoints,0
salina_rb6,exceptions,4
salina_rb6,hold_slack_ns,0.001541
salina_rb6,period_ns,7.142
salina_rb6,power_mw,143.216
salina_rb6,setup_slack_ns,-1.33303
salina_rb6,synth_cells,67300
salina_rb6,timed_endpoints,69150
salina_rb6,wire_length_um,9.03463e+06
