name,figure,value
bf_tile,bench_latency_cycles,10
bf_tile,bench_throughput_permille,1000
bf_tile,cell_area_um2,3686.33
bf_tile,core_area_um2,5219.41
bf_tile,die_area_um2,5219.41
bf_tile,excepted_endpoints,0
bf_tile,exceptions,4
bf_tile,hold_slack_ns,0.008154
bf_tile,period_ns,0.709
bf_tile,power_mw,7.5132
bf_tile,setup_slack_ns,0.016989
bf_tile,synth_cells,24019
bf_tile,timed_endpoints,14974
bf_tile,wire_length_um,106511
essence_bf,bench_latency_cycles,10
essence_bf,bench_throughput_permille,1000
essence_bf,cell_area_um2,4268.67
essence_bf,core_area_um2,58466.2
essence_bf,die_area_um2,59510.4
essence_bf,excepted_endpoints,8
essence_bf,exceptions,8
essence_bf,hold_slack_ns,0.012156
essence_bf,max_delays_ns,0.709
essence_bf,period_ns,0.709
essence_bf,power_mw,127.127
essence_bf,setup_slack_ns,0.002926
essence_bf,synth_cells,21280
essence_bf,timed_endpoints,25298
essence_bf,wire_length_um,394174
