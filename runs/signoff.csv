name,figure,value
pteropod_fes,bench_bist_end_ns,739856
pteropod_fes,bench_bist_start_ns,563966
pteropod_fes,bench_drain_cycles,16384
pteropod_fes,bench_peak_end_ns,299583
pteropod_fes,bench_peak_start_ns,289083
pteropod_fes,bench_select_latency_cycles,6
pteropod_fes,cell_area_um2,659168
pteropod_fes,core_area_um2,3.49731e+06
pteropod_fes,die_area_um2,6.72884e+06
pteropod_fes,excepted_endpoints,2540
pteropod_fes,exceptions,25
pteropod_fes,hold_slack_ns,0.037763
pteropod_fes,max_delays_ns,8
pteropod_fes,multicycles,7
pteropod_fes,period_ns,8.333
pteropod_fes,power_mw,79.5124
pteropod_fes,setup_slack_ns,0.437955
pteropod_fes,synth_cells,32654
pteropod_fes,timed_endpoints,66080
pteropod_fes,wire_length_um,2.6249e+06
pteropod_fes_1_1,bench_bist_end_ns,739856
pteropod_fes_1_1,bench_bist_start_ns,563966
pteropod_fes_1_1,bench_drain_cycles,16384
pteropod_fes_1_1,bench_peak_end_ns,299583
pteropod_fes_1_1,bench_peak_start_ns,289083
pteropod_fes_1_1,bench_select_latency_cycles,6
pteropod_fes_1_1,cell_area_um2,673830
pteropod_fes_1_1,core_area_um2,3.49731e+06
pteropod_fes_1_1,die_area_um2,6.72884e+06
pteropod_fes_1_1,excepted_endpoints,2468
pteropod_fes_1_1,exceptions,25
pteropod_fes_1_1,hold_slack_ns,0.044433
pteropod_fes_1_1,max_delays_ns,8
pteropod_fes_1_1,multicycles,7
pteropod_fes_1_1,period_ns,8.333
pteropod_fes_1_1,power_mw,104.75
pteropod_fes_1_1,setup_slack_ns,0.13502
pteropod_fes_1_1,synth_cells,37210
pteropod_fes_1_1,timed_endpoints,65568
pteropod_fes_1_1,wire_length_um,2.52992e+06
