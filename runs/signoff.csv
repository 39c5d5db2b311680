name,figure,value
vtie_channel,bench_cycles,4261
vtie_channel,bench_merge_records_per_kcycle,2000
vtie_channel,bench_records_dropped,0
vtie_channel,bench_trigger_latency_cycles,6
vtie_channel,cell_area_um2,2780.71
vtie_channel,core_area_um2,4884.42
vtie_channel,die_area_um2,5194.37
vtie_channel,excepted_endpoints,8780
vtie_channel,exceptions,17
vtie_channel,hold_slack_ns,0.00031
vtie_channel,max_delays_ns,0.6
vtie_channel,period_ns,0.8889
vtie_channel,power_mw,4.5258
vtie_channel,setup_slack_ns,0.019107
vtie_channel,synth_cells,14626
vtie_channel,timed_endpoints,8912
vtie_channel,wire_length_um,75826.5
vtie_channel_eco,bench_cycles,4261
vtie_channel_eco,bench_merge_records_per_kcycle,2000
vtie_channel_eco,bench_records_dropped,0
vtie_channel_eco,bench_trigger_latency_cycles,6
vtie_channel_eco,cell_area_um2,2807.29
vtie_channel_eco,core_area_um2,4884.42
vtie_channel_eco,die_area_um2,5194.37
vtie_channel_eco,excepted_endpoints,8788
vtie_channel_eco,exceptions,17
vtie_channel_eco,hold_slack_ns,0.001441
vtie_channel_eco,max_delays_ns,0.6
vtie_channel_eco,period_ns,0.8889
vtie_channel_eco,power_mw,4.56827
vtie_channel_eco,setup_slack_ns,0.002416
vtie_channel_eco,synth_cells,14633
vtie_channel_eco,timed_endpoints,8920
vtie_channel_eco,wire_length_um,79829.5
vtie_top,bench_cycles,4261
vtie_top,bench_merge_records_per_kcycle,2000
vtie_top,bench_records_dropped,0
vtie_top,bench_trigger_latency_cycles,6
vtie_top,cell_area_um2,7058.64
vtie_top,core_area_um2,60308.3
vtie_top,die_area_um2,61474.2
vtie_top,excepted_endpoints,12118
vtie_top,exceptions,12
vtie_top,hold_slack_ns,0.001799
vtie_top,max_delays_ns,0.6
vtie_top,period_ns,0.8889
vtie_top,power_mw,81.7182
vtie_top,setup_slack_ns,0.002024
vtie_top,synth_cells,43016
vtie_top,timed_endpoints,14302
vtie_top,wire_length_um,458111
vtie_top_eco,bench_cycles,4261
vtie_top_eco,bench_merge_records_per_kcycle,2000
vtie_top_eco,bench_records_dropped,0
vtie_top_eco,bench_trigger_latency_cycles,6
vtie_top_eco,cell_area_um2,7079.26
vtie_top_eco,core_area_um2,60308.3
vtie_top_eco,die_area_um2,61474.2
vtie_top_eco,excepted_endpoints,12118
vtie_top_eco,exceptions,12
vtie_top_eco,hold_slack_ns,0.001691
vtie_top_eco,max_delays_ns,0.6
vtie_top_eco,period_ns,0.8889
vtie_top_eco,power_mw,81.9587
vtie_top_eco,setup_slack_ns,0.004465
vtie_top_eco,synth_cells,43016
vtie_top_eco,timed_endpoints,14302
vtie_top_eco,wire_length_um,458999
