name,figure,value
pteropod_fes,bench_bist_end_ns,739856
pteropod_fes,bench_bist_start_ns,563966
pteropod_fes,bench_drain_cycles,16384
pteropod_fes,bench_peak_end_ns,299583
pteropod_fes,bench_peak_start_ns,289083
pteropod_fes,bench_select_latency_cycles,6
pteropod_fes,cell_area_um2,685958
pteropod_fes,core_area_um2,3.57074e+06
pteropod_fes,die_area_um2,6.82777e+06
pteropod_fes,excepted_endpoints,2020
pteropod_fes,exceptions,24
pteropod_fes,hold_slack_ns,-0.07674
pteropod_fes,max_delays_ns,8
pteropod_fes,multicycles,7
pteropod_fes,period_ns,8.333
pteropod_fes,power_mw,106.937
pteropod_fes,setup_slack_ns,0.192608
pteropod_fes,synth_cells,36982
pteropod_fes,timed_endpoints,65562
pteropod_fes,wire_length_um,2.58062e+06
