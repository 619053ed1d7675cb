name,figure,value
pennon_ofdm,bench_decision_latency_cycles,2665
pennon_ofdm,bench_decode_end_ns,1.45123e+07
pennon_ofdm,bench_decode_start_ns,8.69376e+06
pennon_ofdm,bench_search_end_ns,5.48459e+06
pennon_ofdm,bench_search_start_ns,3683
pennon_ofdm,cell_area_um2,728486
pennon_ofdm,core_area_um2,5.42245e+06
pennon_ofdm,die_area_um2,5.54896e+06
pennon_ofdm,excepted_endpoints,10188
pennon_ofdm,exceptions,12
pennon_ofdm,hold_slack_ns,0.108935
pennon_ofdm,max_delays_ns,72.215
pennon_ofdm,period_ns,12.215
pennon_ofdm,power_mw,45.1164
pennon_ofdm,setup_slack_ns,0.209475
pennon_ofdm,synth_cells,55193
pennon_ofdm,timed_endpoints,65023
pennon_ofdm,wire_length_um,2.86884e+06
pennon_ofdm_one_engine,bench_decision_latency_cycles,5343
pennon_ofdm_one_engine,bench_decode_end_ns,1.4545e+07
pennon_ofdm_one_engine,bench_decode_start_ns,8.69376e+06
pennon_ofdm_one_engine,bench_search_end_ns,5.48459e+06
pennon_ofdm_one_engine,bench_search_start_ns,3683
pennon_ofdm_one_engine,cell_area_um2,694496
pennon_ofdm_one_engine,core_area_um2,4.55948e+06
pennon_ofdm_one_engine,die_area_um2,4.67555e+06
pennon_ofdm_one_engine,excepted_endpoints,10196
pennon_ofdm_one_engine,exceptions,12
pennon_ofdm_one_engine,hold_slack_ns,0.112436
pennon_ofdm_one_engine,max_delays_ns,72.215
pennon_ofdm_one_engine,period_ns,12.215
pennon_ofdm_one_engine,power_mw,40.3025
pennon_ofdm_one_engine,setup_slack_ns,0.605639
pennon_ofdm_one_engine,synth_cells,50455
pennon_ofdm_one_engine,timed_endpoints,63675
pennon_ofdm_one_engine,wire_length_um,2.92796e+06
