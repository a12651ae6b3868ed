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
uist_tmc,cell_area_um2,5342.84
uist_tmc,core_area_um2,13245.6
uist_tmc,die_area_um2,14288.4
uist_tmc,excepted_endpoints,0
uist_tmc,exceptions,2
uist_tmc,hold_slack_ns,0.012356
uist_tmc,latency_spread_cycles,0
uist_tmc,period_ns,0.889
uist_tmc,power_mw,21.5223
uist_tmc,setup_slack_ns,0.06894
uist_tmc,synth_cells,29473
uist_tmc,timed_endpoints,17216
uist_tmc,wire_length_um,180842
uist_tmc_1229,bench_cycles,5588
uist_tmc_1229,bench_latency_cycles,16
uist_tmc_1229,bench_read_rate_permille_00,0
uist_tmc_1229,bench_read_rate_permille_01,554
uist_tmc_1229,bench_read_rate_permille_10,0
uist_tmc_1229,bench_read_rate_permille_11,0
uist_tmc_1229,bench_throughput_permille,1000
uist_tmc_1229,bench_window_end_ns,4264.55
uist_tmc_1229,bench_window_start_ns,1822.55
uist_tmc_1229,cell_area_um2,5348.09
uist_tmc_1229,core_area_um2,13245.6
uist_tmc_1229,die_area_um2,14288.4
uist_tmc_1229,excepted_endpoints,0
uist_tmc_1229,exceptions,2
uist_tmc_1229,hold_slack_ns,0.012356
uist_tmc_1229,latency_spread_cycles,0
uist_tmc_1229,period_ns,0.8138
uist_tmc_1229,power_mw,23.4043
uist_tmc_1229,setup_slack_ns,0.021207
uist_tmc_1229,synth_cells,28749
uist_tmc_1229,timed_endpoints,17216
uist_tmc_1229,wire_length_um,181078
uist_tmc_compact,bench_cycles,5588
uist_tmc_compact,bench_latency_cycles,16
uist_tmc_compact,bench_read_rate_permille_00,0
uist_tmc_compact,bench_read_rate_permille_01,554
uist_tmc_compact,bench_read_rate_permille_10,0
uist_tmc_compact,bench_read_rate_permille_11,0
uist_tmc_compact,bench_throughput_permille,1000
uist_tmc_compact,bench_window_end_ns,4657.47
uist_tmc_compact,bench_window_start_ns,1990.47
uist_tmc_compact,cell_area_um2,5066.38
uist_tmc_compact,core_area_um2,11942.9
uist_tmc_compact,die_area_um2,12934.1
uist_tmc_compact,excepted_endpoints,0
uist_tmc_compact,exceptions,2
uist_tmc_compact,hold_slack_ns,0.011876
uist_tmc_compact,latency_spread_cycles,0
uist_tmc_compact,period_ns,0.889
uist_tmc_compact,power_mw,19.1556
uist_tmc_compact,setup_slack_ns,0.039704
uist_tmc_compact,synth_cells,29794
uist_tmc_compact,timed_endpoints,17268
uist_tmc_compact,wire_length_um,172656
uist_tmc_compact_eco2,bench_cycles,5588
uist_tmc_compact_eco2,bench_latency_cycles,16
uist_tmc_compact_eco2,bench_read_rate_permille_00,0
uist_tmc_compact_eco2,bench_read_rate_permille_01,554
uist_tmc_compact_eco2,bench_read_rate_permille_10,0
uist_tmc_compact_eco2,bench_read_rate_permille_11,0
uist_tmc_compact_eco2,bench_throughput_permille,1000
uist_tmc_compact_eco2,bench_window_end_ns,4657.47
uist_tmc_compact_eco2,bench_window_start_ns,1990.47
uist_tmc_compact_eco2,cell_area_um2,5066.38
uist_tmc_compact_eco2,core_area_um2,11942.9
uist_tmc_compact_eco2,die_area_um2,12934.1
uist_tmc_compact_eco2,excepted_endpoints,0
uist_tmc_compact_eco2,exceptions,2
uist_tmc_compact_eco2,hold_slack_ns,0.011876
uist_tmc_compact_eco2,latency_spread_cycles,0
uist_tmc_compact_eco2,period_ns,0.889
uist_tmc_compact_eco2,power_mw,19.1602
uist_tmc_compact_eco2,setup_slack_ns,0.039702
uist_tmc_compact_eco2,synth_cells,30030
uist_tmc_compact_eco2,timed_endpoints,17276
uist_tmc_compact_eco2,wire_length_um,173264
uist_tmc_eco1,bench_cycles,5588
uist_tmc_eco1,bench_latency_cycles,16
uist_tmc_eco1,bench_read_rate_permille_00,0
uist_tmc_eco1,bench_read_rate_permille_01,554
uist_tmc_eco1,bench_read_rate_permille_10,0
uist_tmc_eco1,bench_read_rate_permille_11,0
uist_tmc_eco1,bench_throughput_permille,1000
uist_tmc_eco1,bench_window_end_ns,4657.47
uist_tmc_eco1,bench_window_start_ns,1990.47
uist_tmc_eco1,cell_area_um2,5348.09
uist_tmc_eco1,core_area_um2,13245.6
uist_tmc_eco1,die_area_um2,14288.4
uist_tmc_eco1,excepted_endpoints,0
uist_tmc_eco1,exceptions,2
uist_tmc_eco1,hold_slack_ns,0.012356
uist_tmc_eco1,latency_spread_cycles,0
uist_tmc_eco1,period_ns,0.889
uist_tmc_eco1,power_mw,21.5069
uist_tmc_eco1,setup_slack_ns,0.06894
uist_tmc_eco1,synth_cells,28749
uist_tmc_eco1,timed_endpoints,17216
uist_tmc_eco1,wire_length_um,181078
uist_tmc_lp,bench_cycles,5588
uist_tmc_lp,bench_latency_cycles,16
uist_tmc_lp,bench_read_rate_permille_00,0
uist_tmc_lp,bench_read_rate_permille_01,554
uist_tmc_lp,bench_read_rate_permille_10,0
uist_tmc_lp,bench_read_rate_permille_11,0
uist_tmc_lp,bench_throughput_permille,1000
uist_tmc_lp,bench_window_end_ns,4657.47
uist_tmc_lp,bench_window_start_ns,1990.47
uist_tmc_lp,cell_area_um2,5025.45
uist_tmc_lp,core_area_um2,13245.6
uist_tmc_lp,die_area_um2,14288.4
uist_tmc_lp,excepted_endpoints,0
uist_tmc_lp,exceptions,2
uist_tmc_lp,hold_slack_ns,0.010615
uist_tmc_lp,latency_spread_cycles,0
uist_tmc_lp,period_ns,0.889
uist_tmc_lp,power_mw,18.8423
uist_tmc_lp,setup_slack_ns,0.037821
uist_tmc_lp,synth_cells,29794
uist_tmc_lp,timed_endpoints,17268
uist_tmc_lp,wire_length_um,171617
uist_tmc_parity,bench_cycles,5588
uist_tmc_parity,bench_latency_cycles,16
uist_tmc_parity,bench_read_rate_permille_00,0
uist_tmc_parity,bench_read_rate_permille_01,554
uist_tmc_parity,bench_read_rate_permille_10,0
uist_tmc_parity,bench_read_rate_permille_11,0
uist_tmc_parity,bench_throughput_permille,1000
uist_tmc_parity,bench_window_end_ns,4657.47
uist_tmc_parity,bench_window_start_ns,1990.47
uist_tmc_parity,cell_area_um2,5076.26
uist_tmc_parity,core_area_um2,11942.9
uist_tmc_parity,die_area_um2,12934.1
uist_tmc_parity,excepted_endpoints,0
uist_tmc_parity,exceptions,2
uist_tmc_parity,hold_slack_ns,0.010772
uist_tmc_parity,latency_spread_cycles,0
uist_tmc_parity,period_ns,0.889
uist_tmc_parity,power_mw,19.2745
uist_tmc_parity,setup_slack_ns,0.041995
uist_tmc_parity,synth_cells,30161
uist_tmc_parity,timed_endpoints,17414
uist_tmc_parity,wire_length_um,174630
