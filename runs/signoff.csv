name,figure,value
pennon_ofdm,bench_decision_latency_cycles,2665
pennon_ofdm,bench_decode_end_ns,1.45123e+07
pennon_ofdm,bench_decode_start_ns,8.69376e+06
pennon_ofdm,bench_search_end_ns,5.48459e+06
pennon_ofdm,bench_search_start_ns,3683
pennon_ofdm,cell_area_um2,722115
pennon_ofdm,core_area_um2,5.42245e+06
pennon_ofdm,die_area_um2,5.54896e+06
pennon_ofdm,excepted_endpoints,10088
pennon_ofdm,exceptions,12
pennon_ofdm,hold_slack_ns,0.091577
pennon_ofdm,max_delays_ns,72.215
pennon_ofdm,period_ns,12.215
pennon_ofdm,power_mw,45.0344
pennon_ofdm,setup_slack_ns,0.38099
pennon_ofdm,synth_cells,55508
pennon_ofdm,timed_endpoints,64723
pennon_ofdm,wire_length_um,2.86131e+06
pennon_ofdm_one_engine,bench_decision_latency_cycles,5343
pennon_ofdm_one_engine,bench_decode_end_ns,1.4545e+07
pennon_ofdm_one_engine,bench_decode_start_ns,8.69376e+06
pennon_ofdm_one_engine,bench_search_end_ns,5.48459e+06
pennon_ofdm_one_engine,bench_search_start_ns,3683
pennon_ofdm_one_engine,cell_area_um2,683071
pennon_ofdm_one_engine,core_area_um2,4.55948e+06
pennon_ofdm_one_engine,die_area_um2,4.67555e+06
pennon_ofdm_one_engine,excepted_endpoints,10092
pennon_ofdm_one_engine,exceptions,12
pennon_ofdm_one_engine,hold_slack_ns,0.113579
pennon_ofdm_one_engine,max_delays_ns,72.215
pennon_ofdm_one_engine,period_ns,12.215
pennon_ofdm_one_engine,power_mw,40.221
pennon_ofdm_one_engine,setup_slack_ns,0.618269
pennon_ofdm_one_engine,synth_cells,50681
pennon_ofdm_one_engine,timed_endpoints,63373
pennon_ofdm_one_engine,wire_length_um,2.94689e+06
