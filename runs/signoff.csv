name,figure,value
narooma_vnf,bench_cycles,19004
narooma_vnf,bench_latency_over_rows_cycles,85
narooma_vnf,bench_mpixel_per_s,354.292
narooma_vnf,bench_stream_end_ns,17335.2
narooma_vnf,bench_stream_start_ns,394.338
narooma_vnf,cell_area_um2,8271.39
narooma_vnf,core_area_um2,27181.8
narooma_vnf,die_area_um2,28666.4
narooma_vnf,excepted_endpoints,2008
narooma_vnf,exceptions,8
narooma_vnf,hold_slack_ns,0.003516
narooma_vnf,max_delays_ns,0.941
narooma_vnf,period_ns,0.941
narooma_vnf,power_mw,56.0732
narooma_vnf,setup_slack_ns,0.016571
narooma_vnf,synth_cells,54058
narooma_vnf,timed_endpoints,36218
narooma_vnf,wire_length_um,305656
