name,figure,value
cetus_urpf,bench_latency_cycles,24
cetus_urpf,bench_lookups_per_cycle,2
cetus_urpf,bench_window_end_ns,112502
cetus_urpf,bench_window_start_ns,105948
cetus_urpf,bench_writes_per_reserved_cycle,0.996
cetus_urpf,cell_area_um2,4189.62
cetus_urpf,core_area_um2,44602.6
cetus_urpf,die_area_um2,45576
cetus_urpf,excepted_endpoints,3880
cetus_urpf,exceptions,28
cetus_urpf,hold_slack_ns,0.008875
cetus_urpf,max_delays_ns,10.8
cetus_urpf,multicycles,3
cetus_urpf,period_ns,0.8
cetus_urpf,power_mw,93.0097
cetus_urpf,setup_slack_ns,0.040069
cetus_urpf,synth_cells,19628
cetus_urpf,timed_endpoints,26992
cetus_urpf,wire_length_um,385544
cetus_urpf_1400,bench_latency_cycles,24
cetus_urpf_1400,bench_lookups_per_cycle,2
cetus_urpf_1400,bench_window_end_ns,102760
cetus_urpf_1400,bench_window_start_ns,96910.9
cetus_urpf_1400,bench_writes_per_reserved_cycle,0.996
cetus_urpf_1400,cell_area_um2,4325.05
cetus_urpf_1400,core_area_um2,44602.6
cetus_urpf_1400,die_area_um2,45576
cetus_urpf_1400,excepted_endpoints,3928
cetus_urpf_1400,exceptions,30
cetus_urpf_1400,hold_slack_ns,0.00828
cetus_urpf_1400,max_delays_ns,10.714
cetus_urpf_1400,multicycles,3
cetus_urpf_1400,period_ns,0.714
cetus_urpf_1400,power_mw,103.893
cetus_urpf_1400,setup_slack_ns,0.024705
cetus_urpf_1400,synth_cells,19796
cetus_urpf_1400,timed_endpoints,27176
cetus_urpf_1400,wire_length_um,379659
cetus_urpf_eco1,bench_latency_cycles,24
cetus_urpf_eco1,bench_lookups_per_cycle,2
cetus_urpf_eco1,bench_window_end_ns,112862
cetus_urpf_eco1,bench_window_start_ns,106308
cetus_urpf_eco1,bench_writes_per_reserved_cycle,0.996
cetus_urpf_eco1,cell_area_um2,4287.83
cetus_urpf_eco1,core_area_um2,44602.6
cetus_urpf_eco1,die_area_um2,45576
cetus_urpf_eco1,excepted_endpoints,3928
cetus_urpf_eco1,exceptions,30
cetus_urpf_eco1,hold_slack_ns,0.009199
cetus_urpf_eco1,max_delays_ns,10.8
cetus_urpf_eco1,multicycles,3
cetus_urpf_eco1,period_ns,0.8
cetus_urpf_eco1,power_mw,93.4967
cetus_urpf_eco1,setup_slack_ns,0.031031
cetus_urpf_eco1,synth_cells,19796
cetus_urpf_eco1,timed_endpoints,27176
cetus_urpf_eco1,wire_length_um,410764
cetus_urpf_eco2,bench_latency_cycles,24
cetus_urpf_eco2,bench_lookups_per_cycle,2
cetus_urpf_eco2,bench_window_end_ns,112862
cetus_urpf_eco2,bench_window_start_ns,106308
cetus_urpf_eco2,bench_writes_per_reserved_cycle,0.996
cetus_urpf_eco2,cell_area_um2,4297.8
cetus_urpf_eco2,core_area_um2,44602.6
cetus_urpf_eco2,die_area_um2,45576
cetus_urpf_eco2,excepted_endpoints,3928
cetus_urpf_eco2,exceptions,30
cetus_urpf_eco2,hold_slack_ns,0.009199
cetus_urpf_eco2,max_delays_ns,10.8
cetus_urpf_eco2,multicycles,3
cetus_urpf_eco2,period_ns,0.8
cetus_urpf_eco2,power_mw,93.5324
cetus_urpf_eco2,setup_slack_ns,0.040293
cetus_urpf_eco2,synth_cells,19796
cetus_urpf_eco2,timed_endpoints,27200
cetus_urpf_eco2,wire_length_um,411542
cetus_urpf_eco3,bench_latency_cycles,24
cetus_urpf_eco3,bench_lookups_per_cycle,2
cetus_urpf_eco3,bench_window_end_ns,112862
cetus_urpf_eco3,bench_window_start_ns,106308
cetus_urpf_eco3,bench_writes_per_reserved_cycle,0.996
cetus_urpf_eco3,cell_area_um2,4297.8
cetus_urpf_eco3,core_area_um2,44602.6
cetus_urpf_eco3,die_area_um2,45576
cetus_urpf_eco3,excepted_endpoints,3928
cetus_urpf_eco3,exceptions,30
cetus_urpf_eco3,hold_slack_ns,0.009199
cetus_urpf_eco3,max_delays_ns,10.8
cetus_urpf_eco3,multicycles,3
cetus_urpf_eco3,period_ns,0.8
cetus_urpf_eco3,power_mw,93.5324
cetus_urpf_eco3,setup_slack_ns,0.040291
cetus_urpf_eco3,synth_cells,19796
cetus_urpf_eco3,timed_endpoints,27200
cetus_urpf_eco3,wire_length_um,411555
cetus_urpf_square,bench_latency_cycles,24
cetus_urpf_square,bench_lookups_per_cycle,2
cetus_urpf_square,bench_window_end_ns,112862
cetus_urpf_square,bench_window_start_ns,106308
cetus_urpf_square,bench_writes_per_reserved_cycle,0.996
cetus_urpf_square,cell_area_um2,4279.27
cetus_urpf_square,core_area_um2,44580.1
cetus_urpf_square,die_area_um2,45496.9
cetus_urpf_square,excepted_endpoints,3928
cetus_urpf_square,exceptions,30
cetus_urpf_square,hold_slack_ns,0.006704
cetus_urpf_square,max_delays_ns,10.8
cetus_urpf_square,multicycles,3
cetus_urpf_square,period_ns,0.8
cetus_urpf_square,power_mw,93.7911
cetus_urpf_square,setup_slack_ns,0.045948
cetus_urpf_square,synth_cells,19796
cetus_urpf_square,timed_endpoints,27176
cetus_urpf_square,wire_length_um,358379
