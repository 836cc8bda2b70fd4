name,figure,value
lunette_dsk,bench_latency_host_cycles,11
lunette_dsk,bench_steady_from_ns,3084
lunette_dsk,bench_steady_to_ns,5684
lunette_dsk,bench_throughput_gbps,503.9
lunette_dsk,cell_area_um2,9153.67
lunette_dsk,core_area_um2,19297.6
lunette_dsk,die_area_um2,19918.9
lunette_dsk,excepted_endpoints,1564
lunette_dsk,exceptions,29
lunette_dsk,hold_slack_ns,0.011605
lunette_dsk,logic_power_mw,19.7592
lunette_dsk,max_delays_ns,0.8889
lunette_dsk,period_ns,0.8889
lunette_dsk,power_mw,115.099
lunette_dsk,setup_slack_ns,0.029927
lunette_dsk,synth_cells,49941
lunette_dsk,timed_endpoints,63991
lunette_dsk,wire_length_um,404472
lunette_dsk_eco1,bench_latency_host_cycles,11
lunette_dsk_eco1,bench_steady_from_ns,3084
lunette_dsk_eco1,bench_steady_to_ns,5684
lunette_dsk_eco1,bench_throughput_gbps,503.9
lunette_dsk_eco1,cell_area_um2,8807.57
lunette_dsk_eco1,core_area_um2,19297.6
lunette_dsk_eco1,die_area_um2,19918.9
lunette_dsk_eco1,excepted_endpoints,1444
lunette_dsk_eco1,exceptions,28
lunette_dsk_eco1,hold_slack_ns,0.012856
lunette_dsk_eco1,max_delays_ns,0.8889
lunette_dsk_eco1,period_ns,0.8889
lunette_dsk_eco1,power_mw,129.625
lunette_dsk_eco1,setup_slack_ns,0.030975
lunette_dsk_eco1,synth_cells,50359
lunette_dsk_eco1,timed_endpoints,61862
lunette_dsk_eco1,wire_length_um,395649
lunette_dsk_eco2,bench_latency_host_cycles,11
lunette_dsk_eco2,bench_steady_from_ns,3084
lunette_dsk_eco2,bench_steady_to_ns,5684
lunette_dsk_eco2,bench_throughput_gbps,503.9
lunette_dsk_eco2,cell_area_um2,8812.52
lunette_dsk_eco2,core_area_um2,19297.6
lunette_dsk_eco2,die_area_um2,19918.9
lunette_dsk_eco2,excepted_endpoints,1598
lunette_dsk_eco2,exceptions,29
lunette_dsk_eco2,hold_slack_ns,0.012818
lunette_dsk_eco2,max_delays_ns,0.8889
lunette_dsk_eco2,period_ns,0.8889
lunette_dsk_eco2,power_mw,129.626
lunette_dsk_eco2,setup_slack_ns,0.025988
lunette_dsk_eco2,synth_cells,50394
lunette_dsk_eco2,timed_endpoints,61819
lunette_dsk_eco2,wire_length_um,396121
