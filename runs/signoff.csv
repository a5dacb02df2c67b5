name,figure,value
nmb,bench_fabric_beats_per_kcycle,499
nmb,bench_port_beats_per_kcycle,500
nmb,bench_random_beats_per_kcycle,466
nmb,bench_read_latency_cycles,12
nmb,bench_workload_window_end_ns,2684
nmb,bench_workload_window_start_ns,684
nmb,cell_area_um2,4353.46
nmb,core_area_um2,87650.6
nmb,die_area_um2,87883.1
nmb,excepted_endpoints,949
nmb,exceptions,16
nmb,hold_slack_ns,-0.038276
nmb,max_delays_ns,1
nmb,period_ns,1
nmb,power_mw,178.044
nmb,setup_slack_ns,-0.021004
nmb,synth_cells,20307
nmb,timed_endpoints,22406
nmb,wire_length_um,1.10257e+06
nmb_port,bench_fabric_beats_per_kcycle,499
nmb_port,bench_port_beats_per_kcycle,500
nmb_port,bench_random_beats_per_kcycle,466
nmb_port,bench_read_latency_cycles,12
nmb_port,bench_workload_window_end_ns,2684
nmb_port,bench_workload_window_start_ns,684
nmb_port,cell_area_um2,4957.24
nmb_port,core_area_um2,6791.13
nmb_port,die_area_um2,7155.71
nmb_port,excepted_endpoints,2016
nmb_port,exceptions,17
nmb_port,hold_slack_ns,0.004755
nmb_port,max_delays_ns,1
nmb_port,period_ns,1
nmb_port,power_mw,6.34548
nmb_port,setup_slack_ns,0.007664
nmb_port,synth_cells,19816
nmb_port,timed_endpoints,30796
nmb_port,wire_length_um,151382
