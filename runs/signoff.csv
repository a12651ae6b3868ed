name,figure,value
uist_tmc,bench_cycles,5586
uist_tmc,bench_latency_cycles,16
uist_tmc,bench_read_rate_permille_00,0
uist_tmc,bench_read_rate_permille_01,559
uist_tmc,bench_read_rate_permille_10,0
uist_tmc,bench_read_rate_permille_11,0
uist_tmc,bench_throughput_permille,1000
uist_tmc,bench_window_end_ns,4655.69
uist_tmc,bench_window_start_ns,1988.69
uist_tmc,cell_area_um2,5480.14
uist_tmc,core_area_um2,13403.3
uist_tmc,die_area_um2,14452.2
uist_tmc,excepted_endpoints,0
uist_tmc,exceptions,2
uist_tmc,hold_slack_ns,0.012103
uist_tmc,latency_spread_cycles,0
uist_tmc,period_ns,0.889
uist_tmc,power_mw,21.7936
uist_tmc,setup_slack_ns,0.070642
uist_tmc,synth_cells,29473
uist_tmc,timed_endpoints,17216
uist_tmc,wire_length_um,185349
