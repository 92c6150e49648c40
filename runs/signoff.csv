name,figure,value
wetzlar_hist,bench_cycles,9955
wetzlar_hist,bench_events_per_kcycle,3153.3
wetzlar_hist,bench_events_per_kcycle_mean,3211.5
wetzlar_hist,bench_idle_end_ns,9368.23
wetzlar_hist,bench_idle_start_ns,8425.23
wetzlar_hist,bench_load_end_ns,8016.91
wetzlar_hist,bench_load_start_ns,7016.39
wetzlar_hist,bench_long_run_events_per_kcycle,2600
wetzlar_hist,bench_max_readout_latency_cycles,12
wetzlar_hist,bench_max_update_latency_cycles,8
wetzlar_hist,bench_one_channel_updates_per_kcycle,1009.7
wetzlar_hist,bench_one_word_updates_per_kcycle,2004.3
wetzlar_hist,bench_readout_latency_cycles,12
wetzlar_hist,bench_update_latency_cycles,8
wetzlar_hist,cell_area_um2,9405.4
wetzlar_hist,core_area_um2,25898.2
wetzlar_hist,die_area_um2,27337.5
wetzlar_hist,excepted_endpoints,8
wetzlar_hist,exceptions,11
wetzlar_hist,hold_slack_ns,0.007076
wetzlar_hist,max_delays_ns,0.943
wetzlar_hist,period_ns,0.943
wetzlar_hist,power_mw,149.871
wetzlar_hist,setup_slack_ns,0.030011
wetzlar_hist,synth_cells,63986
wetzlar_hist,timed_endpoints,51926
wetzlar_hist,wire_length_um,434559
