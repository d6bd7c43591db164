name,figure,value
pitangor_ocm,bench_event_latency_cycles,22
pitangor_ocm,bench_throughput_gbps,128
pitangor_ocm,cell_area_um2,10371.6
pitangor_ocm,core_area_um2,30485
pitangor_ocm,die_area_um2,32043.3
pitangor_ocm,excepted_endpoints,174
pitangor_ocm,exceptions,18
pitangor_ocm,hold_slack_ns,0.006433
pitangor_ocm,max_delays_ns,1
pitangor_ocm,period_ns,1
pitangor_ocm,power_mw,147.661
pitangor_ocm,setup_slack_ns,0.010303
pitangor_ocm,synth_cells,62071
pitangor_ocm,timed_endpoints,47846
pitangor_ocm,wire_length_um,664118
