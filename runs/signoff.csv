name,figure,value
bsc_chain,bench_commit_boundaries,2
bsc_chain,bench_latency_cycles,13
bsc_chain,bench_subcarriers_per_kcycle,1000
bsc_chain,cell_area_um2,4709.22
bsc_chain,core_area_um2,12076.4
bsc_chain,die_area_um2,13102.4
bsc_chain,excepted_endpoints,0
bsc_chain,exceptions,1
bsc_chain,hold_slack_ns,0.005015
bsc_chain,period_ns,0.9042
bsc_chain,power_mw,17.287
bsc_chain,setup_slack_ns,0.035415
bsc_chain,synth_cells,20359
bsc_chain,timed_endpoints,27280
bsc_chain,wire_length_um,166374
