name,figure,value
rack_slice,bench_ack_rate_mpps,323.4
rack_slice,bench_consecutive_ack_rate_mpps,412.2
rack_slice,bench_cycles,10000
rack_slice,bench_idle_end_ns,36137.8
rack_slice,bench_idle_start_ns,35026.7
rack_slice,bench_load_end_ns,31685.6
rack_slice,bench_load_start_ns,20574.4
rack_slice,bench_mean_window,62.7
rack_slice,bench_traffic_end_ns,33915.6
rack_slice,cell_area_um2,6554.38
rack_slice,core_area_um2,20106.8
rack_slice,die_area_um2,20732.6
rack_slice,excepted_endpoints,4
rack_slice,exceptions,7
rack_slice,hold_slack_ns,0.005381
rack_slice,max_delays_ns,1
rack_slice,period_ns,1.111
rack_slice,power_mw,71.6105
rack_slice,setup_slack_ns,0.040081
rack_slice,synth_cells,33713
rack_slice,timed_endpoints,40966
rack_slice,wire_length_um,401120
rack_top,bench_ack_rate_mpps,323.4
rack_top,bench_consecutive_ack_rate_mpps,412.2
rack_top,bench_cycles,10000
rack_top,bench_idle_end_ns,36137.8
rack_top,bench_idle_start_ns,35026.7
rack_top,bench_load_end_ns,31685.6
rack_top,bench_load_start_ns,20574.4
rack_top,bench_mean_window,62.7
rack_top,bench_traffic_end_ns,33915.6
rack_top,cell_area_um2,5043.85
rack_top,core_area_um2,224657
rack_top,die_area_um2,226797
rack_top,excepted_endpoints,74
rack_top,exceptions,9
rack_top,hold_slack_ns,0.012007
rack_top,max_delays_ns,1
rack_top,period_ns,10
rack_top,power_mw,582.578
rack_top,setup_slack_ns,0.052253
rack_top,synth_cells,15708
rack_top,timed_endpoints,37594
rack_top,wire_length_um,547309
