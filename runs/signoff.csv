name,figure,value
qdc_tile,bench_buffer_depth,12
qdc_tile,bench_channel_flits_per_kcycle,1000
qdc_tile,bench_window_end_ns,1638
qdc_tile,bench_window_start_ns,158
qdc_tile,cell_area_um2,4999.25
qdc_tile,channel_rate,1
qdc_tile,core_area_um2,6883.51
qdc_tile,die_area_um2,7295.4
qdc_tile,excepted_endpoints,0
qdc_tile,exceptions,2
qdc_tile,hold_slack_ns,0.006382
qdc_tile,period_ns,0.7407
qdc_tile,power_mw,17.2226
qdc_tile,setup_slack_ns,0.010128
qdc_tile,synth_cells,17786
qdc_tile,timed_endpoints,37918
qdc_tile,wire_length_um,173078
qdc_top,bench_buffer_depth,12
qdc_top,bench_channel_flits_per_kcycle,1000
qdc_top,bench_snapshot_words_per_kcycle,1000
qdc_top,bench_window_end_ns,1698
qdc_top,bench_window_start_ns,218
qdc_top,cell_area_um2,3943.8
qdc_top,channel_rate,1
qdc_top,core_area_um2,255440
qdc_top,die_area_um2,259200
qdc_top,excepted_endpoints,480
qdc_top,exceptions,8
qdc_top,hold_slack_ns,0.001696
qdc_top,max_delays_ns,0.7407
qdc_top,period_ns,0.7407
qdc_top,power_mw,155.609
qdc_top,setup_slack_ns,0.002673
qdc_top,synth_cells,11339
qdc_top,timed_endpoints,38388
qdc_top,wire_length_um,1.32034e+06
