name,figure,value
tcc,bench_cycles_per_result,3
tcc,bench_latency_cycles,21.53
tcc,bench_workload_end_ns,1.2096e+06
tcc,bench_workload_start_ns,1.17217e+06
tcc,cell_area_um2,534016
tcc,core_area_um2,2.3976e+06
tcc,die_area_um2,5.8564e+06
tcc,excepted_endpoints,1808
tcc,exceptions,23
tcc,hold_slack_ns,0.104491
tcc,max_delays_ns,8
tcc,period_ns,8.3167
tcc,power_mw,48.501
tcc,setup_slack_ns,1.02658
tcc,synth_cells,26414
tcc,timed_endpoints,40574
tcc,wire_length_um,2.00333e+06
tcc_eco,bench_cycles_per_result,3
tcc_eco,bench_latency_cycles,21.53
tcc_eco,bench_workload_end_ns,1.2096e+06
tcc_eco,bench_workload_start_ns,1.17217e+06
tcc_eco,cell_area_um2,443307
tcc_eco,core_area_um2,2.16187e+06
tcc_eco,die_area_um2,5.8564e+06
tcc_eco,excepted_endpoints,1220
tcc_eco,exceptions,23
tcc_eco,hold_slack_ns,0.122932
tcc_eco,max_delays_ns,8
tcc_eco,period_ns,8.3167
tcc_eco,power_mw,54.1663
tcc_eco,setup_slack_ns,0.205024
tcc_eco,synth_cells,25015
tcc_eco,timed_endpoints,34350
tcc_eco,wire_length_um,1.94942e+06
tcc_metal,bench_cycles_per_result,3
tcc_metal,bench_latency_cycles,21.53
tcc_metal,bench_workload_end_ns,1.2096e+06
tcc_metal,bench_workload_start_ns,1.17217e+06
tcc_metal,cell_area_um2,460997
tcc_metal,core_area_um2,2.16187e+06
tcc_metal,die_area_um2,5.8564e+06
tcc_metal,excepted_endpoints,1220
tcc_metal,exceptions,23
tcc_metal,hold_slack_ns,0.124414
tcc_metal,max_delays_ns,8
tcc_metal,period_ns,8.3167
tcc_metal,power_mw,54.1815
tcc_metal,setup_slack_ns,0.18052
tcc_metal,synth_cells,24898
tcc_metal,timed_endpoints,34362
tcc_metal,wire_length_um,1.96071e+06
tcc_spare,bench_cycles_per_result,3
tcc_spare,bench_latency_cycles,21.53
tcc_spare,bench_workload_end_ns,1.2096e+06
tcc_spare,bench_workload_start_ns,1.17217e+06
tcc_spare,cell_area_um2,460997
tcc_spare,core_area_um2,2.16187e+06
tcc_spare,die_area_um2,5.8564e+06
tcc_spare,excepted_endpoints,1220
tcc_spare,exceptions,23
tcc_spare,hold_slack_ns,0.124388
tcc_spare,max_delays_ns,8
tcc_spare,period_ns,8.3167
tcc_spare,power_mw,54.1759
tcc_spare,setup_slack_ns,0.199422
tcc_spare,synth_cells,25015
tcc_spare,timed_endpoints,34350
tcc_spare,wire_length_um,1.95697e+06
