name,figure,value
bsc,bench_commit_boundaries,2
bsc,bench_latency_cycles,13
bsc,bench_subcarriers_per_kcycle,1000
bsc,cell_area_um2,5730.07
bsc,core_area_um2,26100.1
bsc,die_area_um2,153590
bsc,excepted_endpoints,10514
bsc,exceptions,8
bsc,hold_slack_ns,0.008236
bsc,max_delays_ns,0.9
bsc,period_ns,0.9042
bsc,power_mw,153.383
bsc,setup_slack_ns,0.017983
bsc,synth_cells,28310
bsc,timed_endpoints,32370
bsc,wire_length_um,452323
bsc_chain,bench_commit_boundaries,2
bsc_chain,bench_latency_cycles,13
bsc_chain,bench_subcarriers_per_kcycle,1000
bsc_chain,cell_area_um2,4479.89
bsc_chain,core_area_um2,12962.9
bsc_chain,die_area_um2,14047.6
bsc_chain,excepted_endpoints,0
bsc_chain,exceptions,1
bsc_chain,hold_slack_ns,0.008104
bsc_chain,period_ns,0.9042
bsc_chain,power_mw,17.3244
bsc_chain,setup_slack_ns,0.038228
bsc_chain,synth_cells,20359
bsc_chain,timed_endpoints,27280
bsc_chain,wire_length_um,172366
bsc_chain_eco,bench_commit_boundaries,2
bsc_chain_eco,bench_latency_cycles,13
bsc_chain_eco,bench_subcarriers_per_kcycle,1000
bsc_chain_eco,cell_area_um2,4479.89
bsc_chain_eco,core_area_um2,12962.9
bsc_chain_eco,die_area_um2,14047.6
bsc_chain_eco,excepted_endpoints,0
bsc_chain_eco,exceptions,1
bsc_chain_eco,hold_slack_ns,0.008103
bsc_chain_eco,period_ns,0.9042
bsc_chain_eco,power_mw,17.3239
bsc_chain_eco,setup_slack_ns,0.038311
bsc_chain_eco,synth_cells,20359
bsc_chain_eco,timed_endpoints,27280
bsc_chain_eco,wire_length_um,172409
bsc_eco,bench_commit_boundaries,2
bsc_eco,bench_latency_cycles,13
bsc_eco,bench_subcarriers_per_kcycle,1000
bsc_eco,cell_area_um2,5730.07
bsc_eco,core_area_um2,26100.1
bsc_eco,die_area_um2,153590
bsc_eco,excepted_endpoints,10514
bsc_eco,exceptions,8
bsc_eco,hold_slack_ns,0.008216
bsc_eco,max_delays_ns,0.9
bsc_eco,period_ns,0.9042
bsc_eco,power_mw,153.388
bsc_eco,setup_slack_ns,0.018328
bsc_eco,synth_cells,28310
bsc_eco,timed_endpoints,32370
bsc_eco,wire_length_um,452386
