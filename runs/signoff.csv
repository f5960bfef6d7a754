name,figure,value
coua_hsa,bench_cycles,26631
coua_hsa,bench_cycles_per_symbol,4
coua_hsa,bench_latency_cycles,8221
coua_hsa,bench_step_latency_cycles,8226
coua_hsa,cell_area_um2,1.2138e+06
coua_hsa,core_area_um2,6.7808e+06
coua_hsa,die_area_um2,6.98993e+06
coua_hsa,excepted_endpoints,11112
coua_hsa,exceptions,21
coua_hsa,hold_slack_ns,0.086567
coua_hsa,max_delays_ns,60
coua_hsa,period_ns,12.5
coua_hsa,power_mw,120.722
coua_hsa,setup_slack_ns,-1.53016
coua_hsa,synth_cells,119067
coua_hsa,timed_endpoints,65696
coua_hsa,wire_length_um,6.60499e+06
