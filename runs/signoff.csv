name,figure,value
dru_frontend,bench_head_latency_max,156
dru_frontend,bench_lanes,2
dru_frontend,bench_peak_cycles_per_query,256
dru_frontend,bench_sustained_cycles_per_query,256
dru_frontend,bench_window_load_cycles,2299
dru_frontend,cell_area_um2,6168.49
dru_frontend,core_area_um2,9597.49
dru_frontend,die_area_um2,10164
dru_frontend,excepted_endpoints,1080
dru_frontend,exceptions,10
dru_frontend,hold_slack_ns,0.007816
dru_frontend,max_delays_ns,10.909
dru_frontend,period_ns,0.909
dru_frontend,power_mw,7.02273
dru_frontend,setup_slack_ns,0.00551
dru_frontend,synth_cells,31105
dru_frontend,timed_endpoints,32856
dru_frontend,wire_length_um,194889
dru_frontend-b0,b0_cells_added_pct,1.55579
dru_frontend-b0,bench_head_latency_max,156
dru_frontend-b0,bench_lanes,2
dru_frontend-b0,bench_peak_cycles_per_query,256
dru_frontend-b0,bench_sustained_cycles_per_query,256
dru_frontend-b0,bench_window_load_cycles,2299
dru_frontend-b0,cell_area_um2,6234.03
dru_frontend-b0,core_area_um2,9597.49
dru_frontend-b0,die_area_um2,10164
dru_frontend-b0,excepted_endpoints,1080
dru_frontend-b0,exceptions,10
dru_frontend-b0,hold_slack_ns,0.003901
dru_frontend-b0,max_delays_ns,10.909
dru_frontend-b0,period_ns,0.909
dru_frontend-b0,power_mw,7.03278
dru_frontend-b0,setup_slack_ns,0.002878
dru_frontend-b0,synth_cells,31105
dru_frontend-b0,timed_endpoints,32856
dru_frontend-b0,wire_length_um,195038
dru_slice,bench_head_latency_max,156
dru_slice,bench_lanes,2
dru_slice,bench_peak_cycles_per_query,256
dru_slice,bench_sustained_cycles_per_query,256
dru_slice,bench_window_load_cycles,2299
dru_slice,cell_area_um2,6570.1
dru_slice,core_area_um2,18336.6
dru_slice,die_area_um2,18998.1
dru_slice,excepted_endpoints,694
dru_slice,exceptions,12
dru_slice,hold_slack_ns,0.005222
dru_slice,max_delays_ns,10.909
dru_slice,period_ns,0.909
dru_slice,power_mw,106.774
dru_slice,setup_slack_ns,0.011379
dru_slice,synth_cells,34557
dru_slice,timed_endpoints,30380
dru_slice,wire_length_um,292664
dru_slice-b0,b0_cells_added_pct,1.01149
dru_slice-b0,bench_head_latency_max,156
dru_slice-b0,bench_lanes,2
dru_slice-b0,bench_peak_cycles_per_query,256
dru_slice-b0,bench_sustained_cycles_per_query,256
dru_slice-b0,bench_window_load_cycles,2299
dru_slice-b0,cell_area_um2,6624.89
dru_slice-b0,core_area_um2,18336.6
dru_slice-b0,die_area_um2,18998.1
dru_slice-b0,excepted_endpoints,694
dru_slice-b0,exceptions,12
dru_slice-b0,hold_slack_ns,0.003113
dru_slice-b0,max_delays_ns,10.909
dru_slice-b0,period_ns,0.909
dru_slice-b0,power_mw,106.884
dru_slice-b0,setup_slack_ns,0.009261
dru_slice-b0,synth_cells,34557
dru_slice-b0,timed_endpoints,30380
dru_slice-b0,wire_length_um,292945
dru_top,bench_head_latency_max,156
dru_top,bench_lanes,2
dru_top,bench_peak_cycles_per_query,256
dru_top,bench_sustained_cycles_per_query,256
dru_top,bench_window_load_cycles,2299
dru_top,cell_area_um2,2234.2
dru_top,core_area_um2,97836.3
dru_top,die_area_um2,99311.9
dru_top,excepted_endpoints,624
dru_top,exceptions,18
dru_top,head_latency_cycles_x_lanes,312
dru_top,hold_slack_ns,0.001251
dru_top,max_delays_ns,10.909
dru_top,peak_query_cycles_x_lanes,512
dru_top,period_ns,0.909
dru_top,power_mw,442.142
dru_top,setup_slack_ns,0.029227
dru_top,sustained_query_cycles_x_lanes,512
dru_top,synth_cells,11163
dru_top,timed_endpoints,13364
dru_top,wire_length_um,263889
