name,figure,value
tcc,bench_cycles_per_result,3
tcc,bench_latency_cycles,19.6
tcc,bench_workload_end_ns,1.2096e+06
tcc,bench_workload_start_ns,1.17217e+06
tcc,cell_area_um2,442345
tcc,core_area_um2,2.16187e+06
tcc,die_area_um2,5.8564e+06
tcc,excepted_endpoints,1156
tcc,exceptions,23
tcc,hold_slack_ns,0.122589
tcc,max_delays_ns,8
tcc,period_ns,8.3167
tcc,power_mw,53.8236
tcc,setup_slack_ns,0.317124
tcc,synth_cells,24724
tcc,timed_endpoints,34072
tcc,wire_length_um,1.82807e+06
