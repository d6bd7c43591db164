name,figure,value
pitangor_ocm,bench_event_latency_cycles,22
pitangor_ocm,bench_throughput_gbps,128
pitangor_ocm,cell_area_um2,10398.6
pitangor_ocm,core_area_um2,30485
pitangor_ocm,die_area_um2,32043.3
pitangor_ocm,excepted_endpoints,174
pitangor_ocm,exceptions,18
pitangor_ocm,hold_slack_ns,0.005503
pitangor_ocm,max_delays_ns,1
pitangor_ocm,period_ns,1
pitangor_ocm,power_mw,147.732
pitangor_ocm,setup_slack_ns,0.008342
pitangor_ocm,synth_cells,62034
pitangor_ocm,timed_endpoints,47806
pitangor_ocm,wire_length_um,668213
