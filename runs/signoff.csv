name,figure,value
redm_antenna,bench_first_re_latency,7
redm_antenna,bench_mbist_end_ns,19632
redm_antenna,bench_mbist_start_ns,16832
redm_antenna,bench_symbol_cycles,964
redm_antenna,bench_traffic_end_ns,49863
redm_antenna,bench_traffic_start_ns,3864
redm_antenna,cell_area_um2,3242.72
redm_antenna,core_area_um2,27048.5
redm_antenna,die_area_um2,27791.9
redm_antenna,excepted_endpoints,0
redm_antenna,exceptions,11
redm_antenna,hold_slack_ns,0.005412
redm_antenna,period_ns,1
redm_antenna,power_mw,34.8301
redm_antenna,setup_slack_ns,0.037296
redm_antenna,synth_cells,12984
redm_antenna,timed_endpoints,45871
redm_antenna,wire_length_um,192913
redm_antenna-1.5,bench_first_re_latency,7
redm_antenna-1.5,bench_mbist_end_ns,19632
redm_antenna-1.5,bench_mbist_start_ns,16832
redm_antenna-1.5,bench_symbol_cycles,964
redm_antenna-1.5,bench_traffic_end_ns,49863
redm_antenna-1.5,bench_traffic_start_ns,3864
redm_antenna-1.5,cell_area_um2,3292.09
redm_antenna-1.5,core_area_um2,27048.5
redm_antenna-1.5,die_area_um2,27791.9
redm_antenna-1.5,excepted_endpoints,0
redm_antenna-1.5,exceptions,11
redm_antenna-1.5,hold_slack_ns,0.004957
redm_antenna-1.5,period_ns,1
redm_antenna-1.5,power_mw,34.916
redm_antenna-1.5,setup_slack_ns,0.016577
redm_antenna-1.5,synth_cells,12984
redm_antenna-1.5,timed_endpoints,45919
redm_antenna-1.5,wire_length_um,192097
redm_antenna_1100,bench_first_re_latency,7
redm_antenna_1100,bench_mbist_end_ns,19392
redm_antenna_1100,bench_mbist_start_ns,16832
redm_antenna_1100,bench_symbol_cycles,964
redm_antenna_1100,bench_traffic_end_ns,45754
redm_antenna_1100,bench_traffic_start_ns,3863
redm_antenna_1100,cell_area_um2,3085.86
redm_antenna_1100,core_area_um2,27048.5
redm_antenna_1100,die_area_um2,27791.9
redm_antenna_1100,excepted_endpoints,0
redm_antenna_1100,exceptions,11
redm_antenna_1100,hold_slack_ns,0.002949
redm_antenna_1100,period_ns,0.909
redm_antenna_1100,power_mw,38.0768
redm_antenna_1100,setup_slack_ns,0.023745
redm_antenna_1100,synth_cells,13022
redm_antenna_1100,timed_endpoints,45871
redm_antenna_1100,wire_length_um,189484
redm_top,bench_first_re_latency,7
redm_top,bench_mbist_end_ns,19632
redm_top,bench_mbist_start_ns,16832
redm_top,bench_symbol_cycles,964
redm_top,bench_traffic_end_ns,49863
redm_top,bench_traffic_start_ns,3864
redm_top,cell_area_um2,3413.51
redm_top,core_area_um2,143105
redm_top,die_area_um2,143820
redm_top,excepted_endpoints,6808
redm_top,exceptions,28
redm_top,hold_slack_ns,0.001601
redm_top,max_delays_ns,31
redm_top,period_ns,1
redm_top,power_mw,158.389
redm_top,setup_slack_ns,0.051568
redm_top,synth_cells,16265
redm_top,timed_endpoints,47679
redm_top,wire_length_um,358767
redm_top-1.2,bench_first_re_latency,7
redm_top-1.2,bench_mbist_end_ns,19632
redm_top-1.2,bench_mbist_start_ns,16832
redm_top-1.2,bench_symbol_cycles,964
redm_top-1.2,bench_traffic_end_ns,49863
redm_top-1.2,bench_traffic_start_ns,3864
redm_top-1.2,cell_area_um2,3606.73
redm_top-1.2,core_area_um2,143105
redm_top-1.2,die_area_um2,143820
redm_top-1.2,excepted_endpoints,6824
redm_top-1.2,exceptions,28
redm_top-1.2,hold_slack_ns,0.010508
redm_top-1.2,max_delays_ns,31
redm_top-1.2,period_ns,1
redm_top-1.2,power_mw,158.534
redm_top-1.2,setup_slack_ns,0.054366
redm_top-1.2,synth_cells,16345
redm_top-1.2,timed_endpoints,47909
redm_top-1.2,wire_length_um,362117
redm_top-1.3,bench_first_re_latency,7
redm_top-1.3,bench_mbist_end_ns,19632
redm_top-1.3,bench_mbist_start_ns,16832
redm_top-1.3,bench_symbol_cycles,964
redm_top-1.3,bench_traffic_end_ns,49863
redm_top-1.3,bench_traffic_start_ns,3864
redm_top-1.3,cell_area_um2,3606.73
redm_top-1.3,core_area_um2,143105
redm_top-1.3,die_area_um2,143820
redm_top-1.3,excepted_endpoints,6848
redm_top-1.3,exceptions,28
redm_top-1.3,hold_slack_ns,0.010508
redm_top-1.3,max_delays_ns,31
redm_top-1.3,period_ns,1
redm_top-1.3,power_mw,158.535
redm_top-1.3,setup_slack_ns,0.054366
redm_top-1.3,synth_cells,16422
redm_top-1.3,timed_endpoints,47922
redm_top-1.3,wire_length_um,362469
redm_top-1.5,bench_first_re_latency,7
redm_top-1.5,bench_mbist_end_ns,19632
redm_top-1.5,bench_mbist_start_ns,16832
redm_top-1.5,bench_symbol_cycles,964
redm_top-1.5,bench_traffic_end_ns,49863
redm_top-1.5,bench_traffic_start_ns,3864
redm_top-1.5,cell_area_um2,3606.73
redm_top-1.5,core_area_um2,143105
redm_top-1.5,die_area_um2,143820
redm_top-1.5,excepted_endpoints,6848
redm_top-1.5,exceptions,28
redm_top-1.5,hold_slack_ns,0.010508
redm_top-1.5,max_delays_ns,31
redm_top-1.5,period_ns,1
redm_top-1.5,power_mw,158.885
redm_top-1.5,setup_slack_ns,0.052066
redm_top-1.5,synth_cells,16422
redm_top-1.5,timed_endpoints,47922
redm_top-1.5,wire_length_um,362469
redm_top-1.6,bench_first_re_latency,7
redm_top-1.6,bench_mbist_end_ns,19632
redm_top-1.6,bench_mbist_start_ns,16832
redm_top-1.6,bench_symbol_cycles,964
redm_top-1.6,bench_traffic_end_ns,49863
redm_top-1.6,bench_traffic_start_ns,3864
redm_top-1.6,cell_area_um2,3753.01
redm_top-1.6,core_area_um2,143105
redm_top-1.6,die_area_um2,143820
redm_top-1.6,excepted_endpoints,6822
redm_top-1.6,exceptions,28
redm_top-1.6,hold_slack_ns,0.010381
redm_top-1.6,max_delays_ns,31
redm_top-1.6,period_ns,1
redm_top-1.6,power_mw,159.482
redm_top-1.6,setup_slack_ns,0.061335
redm_top-1.6,synth_cells,17208
redm_top-1.6,timed_endpoints,50963
redm_top-1.6,wire_length_um,362735
redm_top-1.7,bench_first_re_latency,7
redm_top-1.7,bench_mbist_end_ns,19632
redm_top-1.7,bench_mbist_start_ns,16832
redm_top-1.7,bench_symbol_cycles,964
redm_top-1.7,bench_traffic_end_ns,49863
redm_top-1.7,bench_traffic_start_ns,3864
redm_top-1.7,cell_area_um2,3753.01
redm_top-1.7,core_area_um2,143105
redm_top-1.7,die_area_um2,143820
redm_top-1.7,excepted_endpoints,6830
redm_top-1.7,exceptions,28
redm_top-1.7,hold_slack_ns,0.010381
redm_top-1.7,max_delays_ns,31
redm_top-1.7,period_ns,1
redm_top-1.7,power_mw,159.482
redm_top-1.7,setup_slack_ns,0.061455
redm_top-1.7,synth_cells,17420
redm_top-1.7,timed_endpoints,50967
redm_top-1.7,wire_length_um,362928
redm_top-1.8,bench_first_re_latency,7
redm_top-1.8,bench_mbist_end_ns,19632
redm_top-1.8,bench_mbist_start_ns,16832
redm_top-1.8,bench_symbol_cycles,964
redm_top-1.8,bench_traffic_end_ns,49863
redm_top-1.8,bench_traffic_start_ns,3864
redm_top-1.8,cell_area_um2,3753.01
redm_top-1.8,core_area_um2,143105
redm_top-1.8,die_area_um2,143820
redm_top-1.8,excepted_endpoints,6550
redm_top-1.8,exceptions,28
redm_top-1.8,hold_slack_ns,0.010381
redm_top-1.8,max_delays_ns,31
redm_top-1.8,period_ns,1
redm_top-1.8,power_mw,159.482
redm_top-1.8,setup_slack_ns,0.061504
redm_top-1.8,synth_cells,17308
redm_top-1.8,timed_endpoints,50975
redm_top-1.8,wire_length_um,362925
redm_top-eco,bench_first_re_latency,7
redm_top-eco,bench_mbist_end_ns,19632
redm_top-eco,bench_mbist_start_ns,16832
redm_top-eco,bench_symbol_cycles,964
redm_top-eco,bench_traffic_end_ns,49863
redm_top-eco,bench_traffic_start_ns,3864
redm_top-eco,cell_area_um2,3416.44
redm_top-eco,core_area_um2,143105
redm_top-eco,die_area_um2,143820
redm_top-eco,excepted_endpoints,6824
redm_top-eco,exceptions,28
redm_top-eco,hold_slack_ns,0.001615
redm_top-eco,max_delays_ns,31
redm_top-eco,period_ns,1
redm_top-eco,power_mw,158.409
redm_top-eco,setup_slack_ns,0.051536
redm_top-eco,synth_cells,16345
redm_top-eco,timed_endpoints,47699
redm_top-eco,wire_length_um,360062
redm_top_1100,bench_first_re_latency,7
redm_top_1100,bench_mbist_end_ns,19392
redm_top_1100,bench_mbist_start_ns,16832
redm_top_1100,bench_symbol_cycles,964
redm_top_1100,bench_traffic_end_ns,45754
redm_top_1100,bench_traffic_start_ns,3863
redm_top_1100,cell_area_um2,3997.22
redm_top_1100,core_area_um2,143105
redm_top_1100,die_area_um2,143820
redm_top_1100,excepted_endpoints,6526
redm_top_1100,exceptions,28
redm_top_1100,hold_slack_ns,0.009989
redm_top_1100,max_delays_ns,30.909
redm_top_1100,period_ns,0.909
redm_top_1100,power_mw,174.152
redm_top_1100,setup_slack_ns,0.020988
redm_top_1100,synth_cells,17714
redm_top_1100,timed_endpoints,50966
redm_top_1100,wire_length_um,367177
