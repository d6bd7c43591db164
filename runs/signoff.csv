name,figure,value
pitangor_ocm,bench_event_latency_cycles,22
pitangor_ocm,bench_throughput_gbps,128
pitangor_ocm,cell_area_um2,9954.13
pitangor_ocm,core_area_um2,29598.6
pitangor_ocm,die_area_um2,31134.5
pitangor_ocm,excepted_endpoints,174
pitangor_ocm,exceptions,18
pitangor_ocm,hold_slack_ns,0.00727
pitangor_ocm,max_delays_ns,1
pitangor_ocm,period_ns,1
pitangor_ocm,power_mw,145.742
pitangor_ocm,setup_slack_ns,0.015832
pitangor_ocm,synth_cells,59630
pitangor_ocm,timed_endpoints,46434
pitangor_ocm,wire_length_um,647009
