name,figure,value
pennon_ofdm,bench_decision_latency_cycles,2665
pennon_ofdm,bench_decode_end_ns,1.45123e+07
pennon_ofdm,bench_decode_start_ns,8.69376e+06
pennon_ofdm,bench_search_end_ns,5.48459e+06
pennon_ofdm,bench_search_start_ns,3683
pennon_ofdm,cell_area_um2,720886
pennon_ofdm,core_area_um2,5.42245e+06
pennon_ofdm,die_area_um2,5.54896e+06
pennon_ofdm,excepted_endpoints,10044
pennon_ofdm,exceptions,12
pennon_ofdm,hold_slack_ns,0.090968
pennon_ofdm,max_delays_ns,72.215
pennon_ofdm,period_ns,12.215
pennon_ofdm,power_mw,45.5135
pennon_ofdm,setup_slack_ns,0.328823
pennon_ofdm,synth_cells,55597
pennon_ofdm,timed_endpoints,64581
pennon_ofdm,wire_length_um,2.85579e+06
pennon_ofdm_one_engine,bench_decision_latency_cycles,5343
pennon_ofdm_one_engine,bench_decode_end_ns,1.4545e+07
pennon_ofdm_one_engine,bench_decode_start_ns,8.69376e+06
pennon_ofdm_one_engine,bench_search_end_ns,5.48459e+06
pennon_ofdm_one_engine,bench_search_start_ns,3683
pennon_ofdm_one_engine,cell_area_um2,690051
pennon_ofdm_one_engine,core_area_um2,4.55948e+06
pennon_ofdm_one_engine,die_area_um2,4.67555e+06
pennon_ofdm_one_engine,excepted_endpoints,10048
pennon_ofdm_one_engine,exceptions,12
pennon_ofdm_one_engine,hold_slack_ns,0.101019
pennon_ofdm_one_engine,max_delays_ns,72.215
pennon_ofdm_one_engine,period_ns,12.215
pennon_ofdm_one_engine,power_mw,40.6476
pennon_ofdm_one_engine,setup_slack_ns,0.64153
pennon_ofdm_one_engine,synth_cells,50299
pennon_ofdm_one_engine,timed_endpoints,63235
pennon_ofdm_one_engine,wire_length_um,2.96677e+06
