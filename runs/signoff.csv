name,figure,value
conon_fex,bench_accept_interval_cycles,24
conon_fex,bench_window_latency_cycles,11
conon_fex,cell_area_um2,507156
conon_fex,core_area_um2,7.42288e+06
conon_fex,die_area_um2,7.67066e+06
conon_fex,excepted_endpoints,632
conon_fex,exceptions,34
conon_fex,hold_slack_ns,0.056414
conon_fex,max_delays_ns,41.239
conon_fex,period_ns,24.95
conon_fex,power_mw,119.967
conon_fex,setup_slack_ns,0.69051
conon_fex,synth_cells,32897
conon_fex,timed_endpoints,42983
conon_fex,wire_length_um,2.93229e+06
conon_fex-compact,bench_accept_interval_cycles,24
conon_fex-compact,bench_window_latency_cycles,11
conon_fex-compact,cell_area_um2,502776
conon_fex-compact,core_area_um2,5.84078e+06
conon_fex-compact,die_area_um2,6.06077e+06
conon_fex-compact,excepted_endpoints,632
conon_fex-compact,exceptions,34
conon_fex-compact,hold_slack_ns,0.050353
conon_fex-compact,max_delays_ns,41.239
conon_fex-compact,period_ns,24.95
conon_fex-compact,power_mw,119.655
conon_fex-compact,setup_slack_ns,0.706689
conon_fex-compact,synth_cells,32785
conon_fex-compact,timed_endpoints,43003
conon_fex-compact,wire_length_um,2.84186e+06
conon_fex-eco1,bench_accept_interval_cycles,24
conon_fex-eco1,bench_window_latency_cycles,11
conon_fex-eco1,cell_area_um2,507578
conon_fex-eco1,core_area_um2,7.42288e+06
conon_fex-eco1,die_area_um2,7.67066e+06
conon_fex-eco1,excepted_endpoints,632
conon_fex-eco1,exceptions,34
conon_fex-eco1,hold_slack_ns,0.055393
conon_fex-eco1,max_delays_ns,41.239
conon_fex-eco1,period_ns,24.95
conon_fex-eco1,power_mw,119.993
conon_fex-eco1,setup_slack_ns,0.69051
conon_fex-eco1,synth_cells,32785
conon_fex-eco1,timed_endpoints,43003
conon_fex-eco1,wire_length_um,2.93979e+06
conon_fex-fast,bench_accept_interval_cycles,24
conon_fex-fast,bench_window_latency_cycles,11
conon_fex-fast,cell_area_um2,510606
conon_fex-fast,core_area_um2,7.42288e+06
conon_fex-fast,die_area_um2,7.67066e+06
conon_fex-fast,excepted_endpoints,632
conon_fex-fast,exceptions,34
conon_fex-fast,hold_slack_ns,0.053292
conon_fex-fast,max_delays_ns,41.239
conon_fex-fast,period_ns,24.95
conon_fex-fast,power_mw,131.784
conon_fex-fast,setup_slack_ns,0.649977
conon_fex-fast,synth_cells,34689
conon_fex-fast,timed_endpoints,43003
conon_fex-fast,wire_length_um,2.98651e+06
conon_fex-lp,bench_accept_interval_cycles,24
conon_fex-lp,bench_window_latency_cycles,11
conon_fex-lp,cell_area_um2,533271
conon_fex-lp,core_area_um2,7.42288e+06
conon_fex-lp,die_area_um2,7.67066e+06
conon_fex-lp,excepted_endpoints,632
conon_fex-lp,exceptions,34
conon_fex-lp,hold_slack_ns,0.07201
conon_fex-lp,max_delays_ns,41.239
conon_fex-lp,period_ns,24.95
conon_fex-lp,power_mw,99.5529
conon_fex-lp,setup_slack_ns,0.750272
conon_fex-lp,synth_cells,33516
conon_fex-lp,timed_endpoints,43243
conon_fex-lp,wire_length_um,3.0707e+06
conon_fex-spare,bench_accept_interval_cycles,24
conon_fex-spare,bench_window_latency_cycles,11
conon_fex-spare,cell_area_um2,518505
conon_fex-spare,core_area_um2,7.42288e+06
conon_fex-spare,die_area_um2,7.67066e+06
conon_fex-spare,excepted_endpoints,632
conon_fex-spare,exceptions,34
conon_fex-spare,hold_slack_ns,0.086303
conon_fex-spare,max_delays_ns,41.239
conon_fex-spare,period_ns,24.95
conon_fex-spare,power_mw,120.547
conon_fex-spare,setup_slack_ns,0.754916
conon_fex-spare,synth_cells,32897
conon_fex-spare,timed_endpoints,42983
conon_fex-spare,wire_length_um,2.96798e+06
conon_fex-spare-eco1,bench_accept_interval_cycles,24
conon_fex-spare-eco1,bench_window_latency_cycles,11
conon_fex-spare-eco1,cell_area_um2,518505
conon_fex-spare-eco1,core_area_um2,7.42288e+06
conon_fex-spare-eco1,die_area_um2,7.67066e+06
conon_fex-spare-eco1,excepted_endpoints,632
conon_fex-spare-eco1,exceptions,34
conon_fex-spare-eco1,hold_slack_ns,0.086337
conon_fex-spare-eco1,max_delays_ns,41.239
conon_fex-spare-eco1,period_ns,24.95
conon_fex-spare-eco1,power_mw,120.588
conon_fex-spare-eco1,setup_slack_ns,0.754916
conon_fex-spare-eco1,synth_cells,32785
conon_fex-spare-eco1,timed_endpoints,43003
conon_fex-spare-eco1,wire_length_um,2.98325e+06
