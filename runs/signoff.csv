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
narooma_vnf_eco,bench_cycles,19004
narooma_vnf_eco,bench_latency_over_rows_cycles,85
narooma_vnf_eco,bench_mpixel_per_s,354.233
narooma_vnf_eco,bench_stream_end_ns,17335.2
narooma_vnf_eco,bench_stream_start_ns,394.338
narooma_vnf_eco,cell_area_um2,8280.14
narooma_vnf_eco,core_area_um2,27181.8
narooma_vnf_eco,die_area_um2,28666.4
narooma_vnf_eco,excepted_endpoints,2022
narooma_vnf_eco,exceptions,8
narooma_vnf_eco,hold_slack_ns,0.003516
narooma_vnf_eco,max_delays_ns,0.941
narooma_vnf_eco,period_ns,0.941
narooma_vnf_eco,power_mw,56.0854
narooma_vnf_eco,setup_slack_ns,0.016588
narooma_vnf_eco,synth_cells,53895
narooma_vnf_eco,timed_endpoints,36250
narooma_vnf_eco,wire_length_um,307164
