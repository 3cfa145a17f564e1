name,figure,value
rcs_top,bench_case_end_ns,292468
rcs_top,bench_data_re_per_cycle,1
rcs_top,bench_decision_latency_cycles,1122
rcs_top,cell_area_um2,1.27183e+06
rcs_top,core_area_um2,3.49423e+06
rcs_top,die_area_um2,3.58145e+06
rcs_top,excepted_endpoints,27649
rcs_top,exceptions,14
rcs_top,hold_slack_ns,0.09722
rcs_top,max_delays_ns,8.138
rcs_top,period_ns,8.138
rcs_top,power_mw,53.7012
rcs_top,setup_slack_ns,0.374847
rcs_top,synth_cells,67522
rcs_top,timed_endpoints,87510
rcs_top,wire_length_um,4.046e+06
