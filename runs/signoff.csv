name,figure,value
bsc,bench_commit_boundaries,2
bsc,bench_latency_cycles,13
bsc,bench_subcarriers_per_kcycle,1000
bsc,cell_area_um2,5908.69
bsc,core_area_um2,26100.1
bsc,die_area_um2,153590
bsc,excepted_endpoints,10510
bsc,exceptions,8
bsc,hold_slack_ns,0.008531
bsc,max_delays_ns,0.9
bsc,period_ns,0.9042
bsc,power_mw,147.399
bsc,setup_slack_ns,0.006206
bsc,synth_cells,28449
bsc,timed_endpoints,32594
bsc,wire_length_um,461280
bsc_chain,bench_commit_boundaries,2
bsc_chain,bench_latency_cycles,13
bsc_chain,bench_subcarriers_per_kcycle,1000
bsc_chain,cell_area_um2,4540.55
bsc_chain,core_area_um2,12962.9
bsc_chain,die_area_um2,14047.6
bsc_chain,excepted_endpoints,0
bsc_chain,exceptions,1
bsc_chain,hold_slack_ns,0.007241
bsc_chain,period_ns,0.9042
bsc_chain,power_mw,16.7609
bsc_chain,setup_slack_ns,0.038675
bsc_chain,synth_cells,20406
bsc_chain,timed_endpoints,27424
bsc_chain,wire_length_um,173478
bsc_chain_eco,bench_commit_boundaries,2
bsc_chain_eco,bench_latency_cycles,13
bsc_chain_eco,bench_subcarriers_per_kcycle,1000
bsc_chain_eco,cell_area_um2,4540.55
bsc_chain_eco,core_area_um2,12962.9
bsc_chain_eco,die_area_um2,14047.6
bsc_chain_eco,excepted_endpoints,0
bsc_chain_eco,exceptions,1
bsc_chain_eco,hold_slack_ns,0.007254
bsc_chain_eco,period_ns,0.9042
bsc_chain_eco,power_mw,16.7604
bsc_chain_eco,setup_slack_ns,0.038521
bsc_chain_eco,synth_cells,20406
bsc_chain_eco,timed_endpoints,27424
bsc_chain_eco,wire_length_um,173593
bsc_eco,bench_commit_boundaries,2
bsc_eco,bench_latency_cycles,13
bsc_eco,bench_subcarriers_per_kcycle,1000
bsc_eco,cell_area_um2,5908.69
bsc_eco,core_area_um2,26100.1
bsc_eco,die_area_um2,153590
bsc_eco,excepted_endpoints,10510
bsc_eco,exceptions,8
bsc_eco,hold_slack_ns,0.008516
bsc_eco,max_delays_ns,0.9
bsc_eco,period_ns,0.9042
bsc_eco,power_mw,147.404
bsc_eco,setup_slack_ns,0.007127
bsc_eco,synth_cells,28449
bsc_eco,timed_endpoints,32594
bsc_eco,wire_length_um,461299
bsc_metal,bench_commit_boundaries,2
bsc_metal,bench_latency_cycles,13
bsc_metal,bench_subcarriers_per_kcycle,1000
bsc_metal,cell_area_um2,5867.69
bsc_metal,core_area_um2,26100.1
bsc_metal,die_area_um2,153590
bsc_metal,excepted_endpoints,10514
bsc_metal,exceptions,8
bsc_metal,hold_slack_ns,0.005544
bsc_metal,max_delays_ns,0.9
bsc_metal,period_ns,0.9042
bsc_metal,power_mw,156.92
bsc_metal,setup_slack_ns,0.017968
bsc_metal,synth_cells,28105
bsc_metal,timed_endpoints,32594
bsc_metal,wire_length_um,454168
