name,figure,value
narooma_vnf,bench_cycles,19015
narooma_vnf,bench_latency_over_rows_cycles,85
narooma_vnf,bench_mpixel_per_s,354.292
narooma_vnf,bench_stream_end_ns,17346.5
narooma_vnf,bench_stream_start_ns,405.63
narooma_vnf,cell_area_um2,8457.79
narooma_vnf,core_area_um2,27181.8
narooma_vnf,die_area_um2,28666.4
narooma_vnf,excepted_endpoints,2008
narooma_vnf,exceptions,8
narooma_vnf,hold_slack_ns,0.003387
narooma_vnf,max_delays_ns,0.941
narooma_vnf,period_ns,0.941
narooma_vnf,power_mw,55.2842
narooma_vnf,setup_slack_ns,0.016649
narooma_vnf,synth_cells,53518
narooma_vnf,timed_endpoints,36224
narooma_vnf,wire_length_um,294937
