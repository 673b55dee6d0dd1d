name,figure,value
bf_tile,bench_latency_cycles,10
bf_tile,bench_throughput_permille,1000
bf_tile,cell_area_um2,3696.44
bf_tile,core_area_um2,5127.03
bf_tile,die_area_um2,5127.03
bf_tile,excepted_endpoints,0
bf_tile,exceptions,4
bf_tile,hold_slack_ns,0.008042
bf_tile,period_ns,0.709
bf_tile,power_mw,15.8861
bf_tile,setup_slack_ns,0.018433
bf_tile,synth_cells,24019
bf_tile,timed_endpoints,15030
bf_tile,wire_length_um,106101
bf_tile_eco,bench_latency_cycles,10
bf_tile_eco,bench_throughput_permille,1000
bf_tile_eco,cell_area_um2,3729.02
bf_tile_eco,core_area_um2,5127.03
bf_tile_eco,die_area_um2,5127.03
bf_tile_eco,excepted_endpoints,0
bf_tile_eco,exceptions,4
bf_tile_eco,hold_slack_ns,0.008042
bf_tile_eco,period_ns,0.709
bf_tile_eco,power_mw,15.8878
bf_tile_eco,setup_slack_ns,0.018411
bf_tile_eco,synth_cells,24019
bf_tile_eco,timed_endpoints,15030
bf_tile_eco,wire_length_um,106321
essence_bf,bench_latency_cycles,10
essence_bf,bench_throughput_permille,1000
essence_bf,cell_area_um2,3890.1
essence_bf,core_area_um2,57299.3
essence_bf,die_area_um2,58331
essence_bf,excepted_endpoints,8
essence_bf,exceptions,8
essence_bf,hold_slack_ns,0.008181
essence_bf,max_delays_ns,0.709
essence_bf,period_ns,0.709
essence_bf,power_mw,205.46
essence_bf,setup_slack_ns,0.009321
essence_bf,synth_cells,21423
essence_bf,timed_endpoints,25318
essence_bf,wire_length_um,353962
essence_bf_eco,bench_latency_cycles,10
essence_bf_eco,bench_throughput_permille,1000
essence_bf_eco,cell_area_um2,3959.78
essence_bf_eco,core_area_um2,57299.3
essence_bf_eco,die_area_um2,58331
essence_bf_eco,excepted_endpoints,8
essence_bf_eco,exceptions,8
essence_bf_eco,hold_slack_ns,0.008309
essence_bf_eco,max_delays_ns,0.709
essence_bf_eco,period_ns,0.709
essence_bf_eco,power_mw,205.573
essence_bf_eco,setup_slack_ns,0.008665
essence_bf_eco,synth_cells,21421
essence_bf_eco,timed_endpoints,25374
essence_bf_eco,wire_length_um,355833
essence_bf_metal_eco,bench_latency_cycles,10
essence_bf_metal_eco,bench_throughput_permille,1000
essence_bf_metal_eco,cell_area_um2,3959.78
essence_bf_metal_eco,core_area_um2,57299.3
essence_bf_metal_eco,die_area_um2,58331
essence_bf_metal_eco,excepted_endpoints,8
essence_bf_metal_eco,exceptions,8
essence_bf_metal_eco,hold_slack_ns,0.008311
essence_bf_metal_eco,max_delays_ns,0.709
essence_bf_metal_eco,period_ns,0.709
essence_bf_metal_eco,power_mw,205.581
essence_bf_metal_eco,setup_slack_ns,0.00878
essence_bf_metal_eco,synth_cells,21524
essence_bf_metal_eco,timed_endpoints,25378
essence_bf_metal_eco,wire_length_um,356102
