name,figure,value
mainsheet_idb,bench_rx_gbps,256
mainsheet_idb,bench_short_gbps,73.34
mainsheet_idb,bench_small_gbps,256
mainsheet_idb,bench_unaligned_gbps,256
mainsheet_idb,bench_window_end_ns,30979.5
mainsheet_idb,bench_window_start_ns,22979.5
mainsheet_idb,cell_area_um2,28724.9
mainsheet_idb,core_area_um2,71842.2
mainsheet_idb,die_area_um2,74209.5
mainsheet_idb,excepted_endpoints,196
mainsheet_idb,exceptions,14
mainsheet_idb,hold_slack_ns,-0.185781
mainsheet_idb,max_delays_ns,13
mainsheet_idb,period_ns,1
mainsheet_idb,power_mw,132.123
mainsheet_idb,setup_slack_ns,-0.199445
mainsheet_idb,synth_cells,151676
mainsheet_idb,timed_endpoints,134498
mainsheet_idb,wire_length_um,1.7459e+06
