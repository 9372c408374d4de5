name,figure,value
rack_slice,bench_ack_rate_mpps,314.9
rack_slice,bench_consecutive_ack_rate_mpps,411.3
rack_slice,bench_cycles,10000
rack_slice,bench_idle_end_ns,36328.9
rack_slice,bench_idle_start_ns,35217.8
rack_slice,bench_load_end_ns,31883.3
rack_slice,bench_load_start_ns,20772.2
rack_slice,bench_mean_window,62.8
rack_slice,bench_traffic_end_ns,34106.7
rack_slice,cell_area_um2,6455.28
rack_slice,core_area_um2,20106.8
rack_slice,die_area_um2,20732.6
rack_slice,excepted_endpoints,4
rack_slice,exceptions,7
rack_slice,hold_slack_ns,0.008159
rack_slice,max_delays_ns,1
rack_slice,period_ns,1.111
rack_slice,power_mw,72.2572
rack_slice,setup_slack_ns,0.068833
rack_slice,synth_cells,33304
rack_slice,timed_endpoints,40580
rack_slice,wire_length_um,391311
rack_slice.eco,bench_ack_rate_mpps,314.9
rack_slice.eco,bench_consecutive_ack_rate_mpps,411.3
rack_slice.eco,bench_cycles,10000
rack_slice.eco,bench_idle_end_ns,36326.7
rack_slice.eco,bench_idle_start_ns,35215.6
rack_slice.eco,bench_load_end_ns,31881.1
rack_slice.eco,bench_load_start_ns,20770
rack_slice.eco,bench_mean_window,62.8
rack_slice.eco,bench_traffic_end_ns,34104.4
rack_slice.eco,cell_area_um2,6455.28
rack_slice.eco,core_area_um2,20106.8
rack_slice.eco,die_area_um2,20732.6
rack_slice.eco,excepted_endpoints,4
rack_slice.eco,exceptions,7
rack_slice.eco,hold_slack_ns,0.006034
rack_slice.eco,max_delays_ns,1
rack_slice.eco,period_ns,1.111
rack_slice.eco,power_mw,72.6508
rack_slice.eco,setup_slack_ns,0.059359
rack_slice.eco,synth_cells,33509
rack_slice.eco,timed_endpoints,40580
rack_slice.eco,wire_length_um,391364
rack_top,bench_ack_rate_mpps,314.9
rack_top,bench_consecutive_ack_rate_mpps,411.3
rack_top,bench_cycles,10000
rack_top,bench_idle_end_ns,36328.9
rack_top,bench_idle_start_ns,35217.8
rack_top,bench_load_end_ns,31883.3
rack_top,bench_load_start_ns,20772.2
rack_top,bench_mean_window,62.8
rack_top,bench_traffic_end_ns,34106.7
rack_top,cell_area_um2,5054.19
rack_top,core_area_um2,224657
rack_top,die_area_um2,226797
rack_top,excepted_endpoints,74
rack_top,exceptions,9
rack_top,hold_slack_ns,0.014414
rack_top,max_delays_ns,1
rack_top,period_ns,10
rack_top,power_mw,591.075
rack_top,setup_slack_ns,0.010154
rack_top,synth_cells,15730
rack_top,timed_endpoints,37594
rack_top,wire_length_um,551244
rack_top.eco,bench_ack_rate_mpps,314.9
rack_top.eco,bench_consecutive_ack_rate_mpps,411.3
rack_top.eco,bench_cycles,10000
rack_top.eco,bench_idle_end_ns,36326.7
rack_top.eco,bench_idle_start_ns,35215.6
rack_top.eco,bench_load_end_ns,31881.1
rack_top.eco,bench_load_start_ns,20770
rack_top.eco,bench_mean_window,62.8
rack_top.eco,bench_traffic_end_ns,34104.4
rack_top.eco,cell_area_um2,5054.19
rack_top.eco,core_area_um2,224657
rack_top.eco,die_area_um2,226797
rack_top.eco,excepted_endpoints,74
rack_top.eco,exceptions,9
rack_top.eco,hold_slack_ns,0.014414
rack_top.eco,max_delays_ns,1
rack_top.eco,period_ns,10
rack_top.eco,power_mw,591.075
rack_top.eco,setup_slack_ns,0.010154
rack_top.eco,synth_cells,15730
rack_top.eco,timed_endpoints,37594
rack_top.eco,wire_length_um,551244
