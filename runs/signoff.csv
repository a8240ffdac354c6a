name,figure,value
conon_fex,bench_accept_interval_cycles,24
conon_fex,bench_window_latency_cycles,11
conon_fex,cell_area_um2,500395
conon_fex,core_area_um2,7.42288e+06
conon_fex,die_area_um2,7.67066e+06
conon_fex,excepted_endpoints,624
conon_fex,exceptions,34
conon_fex,hold_slack_ns,0.063763
conon_fex,max_delays_ns,41.239
conon_fex,period_ns,24.95
conon_fex,power_mw,120.039
conon_fex,setup_slack_ns,0.753687
conon_fex,synth_cells,32336
conon_fex,timed_endpoints,42932
conon_fex,wire_length_um,2.94904e+06
conon_fex-compact,bench_accept_interval_cycles,24
conon_fex-compact,bench_window_latency_cycles,11
conon_fex-compact,cell_area_um2,501455
conon_fex-compact,core_area_um2,5.84078e+06
conon_fex-compact,die_area_um2,6.06077e+06
conon_fex-compact,excepted_endpoints,624
conon_fex-compact,exceptions,34
conon_fex-compact,hold_slack_ns,0.069986
conon_fex-compact,max_delays_ns,41.239
conon_fex-compact,period_ns,24.95
conon_fex-compact,power_mw,119.327
conon_fex-compact,setup_slack_ns,0.744484
conon_fex-compact,synth_cells,32504
conon_fex-compact,timed_endpoints,42952
conon_fex-compact,wire_length_um,2.816e+06
conon_fex-eco1,bench_accept_interval_cycles,24
conon_fex-eco1,bench_window_latency_cycles,11
conon_fex-eco1,cell_area_um2,500817
conon_fex-eco1,core_area_um2,7.42288e+06
conon_fex-eco1,die_area_um2,7.67066e+06
conon_fex-eco1,excepted_endpoints,624
conon_fex-eco1,exceptions,34
conon_fex-eco1,hold_slack_ns,0.05947
conon_fex-eco1,max_delays_ns,41.239
conon_fex-eco1,period_ns,24.95
conon_fex-eco1,power_mw,120.066
conon_fex-eco1,setup_slack_ns,0.753686
conon_fex-eco1,synth_cells,32504
conon_fex-eco1,timed_endpoints,42952
conon_fex-eco1,wire_length_um,2.95538e+06
conon_fex-fast,bench_accept_interval_cycles,24
conon_fex-fast,bench_window_latency_cycles,11
conon_fex-fast,cell_area_um2,513596
conon_fex-fast,core_area_um2,7.42288e+06
conon_fex-fast,die_area_um2,7.67066e+06
conon_fex-fast,excepted_endpoints,624
conon_fex-fast,exceptions,34
conon_fex-fast,hold_slack_ns,0.034473
conon_fex-fast,max_delays_ns,41.239
conon_fex-fast,period_ns,24.95
conon_fex-fast,power_mw,131.024
conon_fex-fast,setup_slack_ns,0.669322
conon_fex-fast,synth_cells,34584
conon_fex-fast,timed_endpoints,42952
conon_fex-fast,wire_length_um,2.98322e+06
conon_fex-lp,bench_accept_interval_cycles,24
conon_fex-lp,bench_window_latency_cycles,11
conon_fex-lp,cell_area_um2,532067
conon_fex-lp,core_area_um2,7.42288e+06
conon_fex-lp,die_area_um2,7.67066e+06
conon_fex-lp,excepted_endpoints,624
conon_fex-lp,exceptions,34
conon_fex-lp,hold_slack_ns,0.080899
conon_fex-lp,max_delays_ns,41.239
conon_fex-lp,period_ns,24.95
conon_fex-lp,power_mw,98.7216
conon_fex-lp,setup_slack_ns,0.6859
conon_fex-lp,synth_cells,33550
conon_fex-lp,timed_endpoints,43192
conon_fex-lp,wire_length_um,3.08904e+06
conon_fex-spare,bench_accept_interval_cycles,24
conon_fex-spare,bench_window_latency_cycles,11
conon_fex-spare,cell_area_um2,515541
conon_fex-spare,core_area_um2,7.42288e+06
conon_fex-spare,die_area_um2,7.67066e+06
conon_fex-spare,excepted_endpoints,624
conon_fex-spare,exceptions,34
conon_fex-spare,hold_slack_ns,0.056903
conon_fex-spare,max_delays_ns,41.239
conon_fex-spare,period_ns,24.95
conon_fex-spare,power_mw,119.3
conon_fex-spare,setup_slack_ns,0.728741
conon_fex-spare,synth_cells,32336
conon_fex-spare,timed_endpoints,42932
conon_fex-spare,wire_length_um,2.94131e+06
conon_fex-spare-eco1,bench_accept_interval_cycles,24
conon_fex-spare-eco1,bench_window_latency_cycles,11
conon_fex-spare-eco1,cell_area_um2,515541
conon_fex-spare-eco1,core_area_um2,7.42288e+06
conon_fex-spare-eco1,die_area_um2,7.67066e+06
conon_fex-spare-eco1,excepted_endpoints,624
conon_fex-spare-eco1,exceptions,34
conon_fex-spare-eco1,hold_slack_ns,0.057097
conon_fex-spare-eco1,max_delays_ns,41.239
conon_fex-spare-eco1,period_ns,24.95
conon_fex-spare-eco1,power_mw,119.345
conon_fex-spare-eco1,setup_slack_ns,0.728742
conon_fex-spare-eco1,synth_cells,32504
conon_fex-spare-eco1,timed_endpoints,42952
conon_fex-spare-eco1,wire_length_um,2.9554e+06
