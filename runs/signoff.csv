name,figure,value
dru_frontend,bench_head_latency_max,156
dru_frontend,bench_lanes,2
dru_frontend,bench_peak_cycles_per_query,256
dru_frontend,bench_sustained_cycles_per_query,256
dru_frontend,bench_window_load_cycles,2299
dru_frontend,cell_area_um2,6178.92
dru_frontend,core_area_um2,9597.49
dru_frontend,die_area_um2,10164
dru_frontend,excepted_endpoints,1080
dru_frontend,exceptions,10
dru_frontend,hold_slack_ns,0.005719
dru_frontend,max_delays_ns,10.909
dru_frontend,period_ns,0.909
dru_frontend,power_mw,6.95263
dru_frontend,setup_slack_ns,-0.000722
dru_frontend,synth_cells,31087
dru_frontend,timed_endpoints,32832
dru_frontend,wire_length_um,186932
