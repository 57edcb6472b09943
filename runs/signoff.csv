name,figure,value
bbf_lane,bench_cycles,15583
bbf_lane,bench_kicks_per_turn,416
bbf_lane,bench_port_latency_core_cycles,24.08
bbf_lane,bench_port_latency_ns,160.12
bbf_lane,bench_port_latency_sample_cycles,20
bbf_lane,bench_stream_end_ns,68904.9
bbf_lane,bench_stream_start_ns,42262.9
bbf_lane,cell_area_um2,308677
bbf_lane,core_area_um2,950031
bbf_lane,die_area_um2,965515
bbf_lane,excepted_endpoints,0
bbf_lane,exceptions,3
bbf_lane,hold_slack_ns,0.048217
bbf_lane,period_ns,6.65
bbf_lane,power_mw,40.8944
bbf_lane,setup_slack_ns,0.1095
bbf_lane,synth_cells,17242
bbf_lane,timed_endpoints,10683
bbf_lane,wire_length_um,992196
bbf_top,bench_cycles,15583
bbf_top,bench_kicks_per_turn,416
bbf_top,bench_port_latency_core_cycles,24.08
bbf_top,bench_port_latency_ns,160.12
bbf_top,bench_port_latency_sample_cycles,20
bbf_top,bench_stream_end_ns,68904.9
bbf_top,bench_stream_start_ns,42262.9
bbf_top,cell_area_um2,256015
bbf_top,core_area_um2,6.69579e+06
bbf_top,die_area_um2,6.74849e+06
bbf_top,excepted_endpoints,2450
bbf_top,exceptions,49
bbf_top,hold_slack_ns,0.096413
bbf_top,max_delays_ns,17.4
bbf_top,period_ns,6.65
bbf_top,power_mw,183.29
bbf_top,setup_slack_ns,0.541282
bbf_top,synth_cells,6149
bbf_top,timed_endpoints,15287
bbf_top,wire_length_um,1.77031e+06
bbf_top_2x2,bench_cycles,15583
bbf_top_2x2,bench_kicks_per_turn,416
bbf_top_2x2,bench_port_latency_core_cycles,24.08
bbf_top_2x2,bench_port_latency_ns,160.12
bbf_top_2x2,bench_port_latency_sample_cycles,20
bbf_top_2x2,bench_stream_end_ns,68904.9
bbf_top_2x2,bench_stream_start_ns,42262.9
bbf_top_2x2,cell_area_um2,265795
bbf_top_2x2,core_area_um2,6.34049e+06
bbf_top_2x2,die_area_um2,6.37991e+06
bbf_top_2x2,excepted_endpoints,2650
bbf_top_2x2,exceptions,49
bbf_top_2x2,hold_slack_ns,0.032373
bbf_top_2x2,max_delays_ns,17.4
bbf_top_2x2,period_ns,6.65
bbf_top_2x2,power_mw,183.963
bbf_top_2x2,setup_slack_ns,0.32212
bbf_top_2x2,synth_cells,6170
bbf_top_2x2,timed_endpoints,15498
bbf_top_2x2,wire_length_um,2.15968e+06
bbf_top_eco2,bench_cycles,15583
bbf_top_eco2,bench_kicks_per_turn,416
bbf_top_eco2,bench_port_latency_core_cycles,24.08
bbf_top_eco2,bench_port_latency_ns,160.12
bbf_top_eco2,bench_port_latency_sample_cycles,20
bbf_top_eco2,bench_stream_end_ns,68904.9
bbf_top_eco2,bench_stream_start_ns,42262.9
bbf_top_eco2,cell_area_um2,260406
bbf_top_eco2,core_area_um2,6.69579e+06
bbf_top_eco2,die_area_um2,6.74849e+06
bbf_top_eco2,excepted_endpoints,2650
bbf_top_eco2,exceptions,49
bbf_top_eco2,hold_slack_ns,0.068416
bbf_top_eco2,max_delays_ns,17.4
bbf_top_eco2,period_ns,6.65
bbf_top_eco2,power_mw,183.579
bbf_top_eco2,setup_slack_ns,0.360092
bbf_top_eco2,synth_cells,6170
bbf_top_eco2,timed_endpoints,15498
bbf_top_eco2,wire_length_um,1.80294e+06
