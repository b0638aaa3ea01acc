name,figure,value
fcc_alloc,bench_grant_latency_cycles,10
fcc_alloc,bench_grants_per_kcycle,3344
fcc_alloc,bench_mbist_cycles,885
fcc_alloc,bench_pt_latency_cycles,2
fcc_alloc,bench_workload_end_ns,3365
fcc_alloc,bench_workload_start_ns,808
fcc_alloc,cell_area_um2,3223.27
fcc_alloc,core_area_um2,6793.11
fcc_alloc,die_area_um2,7127.17
fcc_alloc,excepted_endpoints,0
fcc_alloc,exceptions,7
fcc_alloc,hold_slack_ns,0.00789
fcc_alloc,period_ns,1.111
fcc_alloc,power_mw,23.5029
fcc_alloc,setup_slack_ns,0.019389
fcc_alloc,synth_cells,23309
fcc_alloc,timed_endpoints,22902
fcc_alloc,wire_length_um,129171
fcc_tile,bench_grant_latency_cycles,10
fcc_tile,bench_grants_per_kcycle,3344
fcc_tile,bench_mbist_cycles,885
fcc_tile,bench_pt_latency_cycles,2
fcc_tile,bench_workload_end_ns,3365
fcc_tile,bench_workload_start_ns,808
fcc_tile,cell_area_um2,6765.44
fcc_tile,core_area_um2,13631.02
fcc_tile,die_area_um2,14108.77
fcc_tile,excepted_endpoints,0
fcc_tile,exceptions,7
fcc_tile,hold_slack_ns,0.006145
fcc_tile,period_ns,1.111
fcc_tile,power_mw,55.87
fcc_tile,setup_slack_ns,-0.407809
fcc_tile,synth_cells,47762
fcc_tile,timed_endpoints,31260
fcc_tile,wire_length_um,567025.93
fcc_top,bench_grant_latency_cycles,10
fcc_top,bench_grants_per_kcycle,3344
fcc_top,bench_mbist_cycles,885
fcc_top,bench_pt_latency_cycles,2
fcc_top,bench_workload_end_ns,3365
fcc_top,bench_workload_start_ns,808
fcc_top,cell_area_um2,2385.89
fcc_top,core_area_um2,81226.23
fcc_top,die_area_um2,82450.48
fcc_top,excepted_endpoints,6227
fcc_top,exceptions,20
fcc_top,hold_slack_ns,0.00792
fcc_top,max_delays_ns,3.333
fcc_top,period_ns,1.111
fcc_top,power_mw,261.21
fcc_top,setup_slack_ns,0.025052
fcc_top,synth_cells,9849
fcc_top,timed_endpoints,25298
fcc_top,wire_length_um,513358.78
