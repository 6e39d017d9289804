name,figure,value
hunza_div,bench_dvbt_cycles_per_sample,13
hunza_div,bench_idle_from_ns,1705
hunza_div,bench_idle_to_ns,41705
hunza_div,bench_isdbt_cycles_per_sample,13
hunza_div,bench_load_from_ns,538
hunza_div,bench_load_to_ns,3.07683e+06
hunza_div,bench_mrc_cycles_per_carrier,4
hunza_div,bench_mrc_latency_cycles,5
hunza_div,cell_area_um2,989218
hunza_div,core_area_um2,3.69329e+06
hunza_div,die_area_um2,3.77742e+06
hunza_div,excepted_endpoints,60790
hunza_div,exceptions,63
hunza_div,hold_slack_ns,0.064475
hunza_div,max_delays_ns,103.832
hunza_div,period_ns,8.203
hunza_div,power_mw,52.5549
hunza_div,setup_slack_ns,0.11179
hunza_div,synth_cells,51785
hunza_div,timed_endpoints,111004
hunza_div,wire_length_um,3.14147e+06
hunza_div_branch_enable,bench_dvbt_cycles_per_sample,13
hunza_div_branch_enable,bench_idle_from_ns,1705
hunza_div_branch_enable,bench_idle_to_ns,41705
hunza_div_branch_enable,bench_isdbt_cycles_per_sample,13
hunza_div_branch_enable,bench_load_from_ns,538
hunza_div_branch_enable,bench_load_to_ns,3.07803e+06
hunza_div_branch_enable,bench_mrc_cycles_per_carrier,4
hunza_div_branch_enable,bench_mrc_latency_cycles,5
hunza_div_branch_enable,cell_area_um2,969316
hunza_div_branch_enable,core_area_um2,3.69329e+06
hunza_div_branch_enable,die_area_um2,3.77742e+06
hunza_div_branch_enable,excepted_endpoints,59676
hunza_div_branch_enable,exceptions,63
hunza_div_branch_enable,hold_slack_ns,0.068329
hunza_div_branch_enable,max_delays_ns,103.832
hunza_div_branch_enable,period_ns,8.203
hunza_div_branch_enable,power_mw,52.3435
hunza_div_branch_enable,setup_slack_ns,0.523232
hunza_div_branch_enable,synth_cells,49382
hunza_div_branch_enable,timed_endpoints,109105
hunza_div_branch_enable,wire_length_um,3.20629e+06
