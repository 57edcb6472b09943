name,figure,value
bbf_lane,bench_cycles,14300
bbf_lane,bench_kicks_per_turn,416
bbf_lane,bench_port_latency_core_cycles,24.22
bbf_lane,bench_port_latency_ns,176.132
bbf_lane,bench_port_latency_sample_cycles,22
bbf_lane,bench_stream_end_ns,69185.1
bbf_lane,bench_stream_start_ns,42542.9
bbf_lane,cell_area_um2,301281
bbf_lane,core_area_um2,950031
bbf_lane,die_area_um2,965515
bbf_lane,excepted_endpoints,0
bbf_lane,exceptions,3
bbf_lane,hold_slack_ns,0.022197
bbf_lane,period_ns,7.272
bbf_lane,power_mw,40.0819
bbf_lane,setup_slack_ns,0.427468
bbf_lane,synth_cells,17313
bbf_lane,timed_endpoints,10683
bbf_lane,wire_length_um,974615
bbf_top,bench_cycles,14300
bbf_top,bench_kicks_per_turn,416
bbf_top,bench_port_latency_core_cycles,24.22
bbf_top,bench_port_latency_ns,176.132
bbf_top,bench_port_latency_sample_cycles,22
bbf_top,bench_stream_end_ns,69185.1
bbf_top,bench_stream_start_ns,42542.9
bbf_top,cell_area_um2,250632
bbf_top,core_area_um2,6.69579e+06
bbf_top,die_area_um2,6.74849e+06
bbf_top,excepted_endpoints,2450
bbf_top,exceptions,49
bbf_top,hold_slack_ns,0.014361
bbf_top,max_delays_ns,11
bbf_top,period_ns,7.272
bbf_top,power_mw,179.572
bbf_top,setup_slack_ns,0.615096
bbf_top,synth_cells,6112
bbf_top,timed_endpoints,15287
bbf_top,wire_length_um,1.79485e+06
bbf_top_eco1,bench_cycles,14300
bbf_top_eco1,bench_kicks_per_turn,416
bbf_top_eco1,bench_port_latency_core_cycles,24.22
bbf_top_eco1,bench_port_latency_ns,176.132
bbf_top_eco1,bench_port_latency_sample_cycles,22
bbf_top_eco1,bench_stream_end_ns,69185.1
bbf_top_eco1,bench_stream_start_ns,42542.9
bbf_top_eco1,cell_area_um2,308207
bbf_top_eco1,core_area_um2,6.69579e+06
bbf_top_eco1,die_area_um2,6.74849e+06
bbf_top_eco1,excepted_endpoints,2440
bbf_top_eco1,exceptions,49
bbf_top_eco1,hold_slack_ns,0.023651
bbf_top_eco1,max_delays_ns,11
bbf_top_eco1,period_ns,7.272
bbf_top_eco1,power_mw,195.76
bbf_top_eco1,setup_slack_ns,0.285719
bbf_top_eco1,synth_cells,8695
bbf_top_eco1,timed_endpoints,15206
bbf_top_eco1,wire_length_um,1.90571e+06
