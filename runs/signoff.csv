name,figure,value
rba,bench_latency_cycles,6
rba,bench_workload_cycles,3998
rba,bench_workload_records,1999
rba,cell_area_um2,4129.51
rba,core_area_um2,13149.5
rba,cycles_per_record,2
rba,die_area_um2,14188.6
rba,excepted_endpoints,20600
rba,exceptions,14
rba,hold_slack_ns,0.006453
rba,max_delays_ns,11.111
rba,period_ns,1.111
rba,power_mw,26.1798
rba,setup_slack_ns,0.16513
rba,synth_cells,22447
rba,timed_endpoints,49268
rba,wire_length_um,176000
rba7200c,bench_latency_cycles,6
rba7200c,bench_workload_cycles,3998
rba7200c,bench_workload_records,1999
rba7200c,cell_area_um2,4202.66
rba7200c,core_area_um2,11063.3
rba7200c,cycles_per_record,2
rba7200c,die_area_um2,12040.7
rba7200c,excepted_endpoints,20600
rba7200c,exceptions,14
rba7200c,hold_slack_ns,0.003377
rba7200c,max_delays_ns,11.111
rba7200c,period_ns,1.111
rba7200c,power_mw,26.3424
rba7200c,setup_slack_ns,0.10473
rba7200c,synth_cells,21916
rba7200c,timed_endpoints,49268
rba7200c,wire_length_um,181352
rba8800,bench_latency_cycles,6
rba8800,bench_workload_cycles,3998
rba8800,bench_workload_records,1999
rba8800,cell_area_um2,4217.63
rba8800,core_area_um2,13149.5
rba8800,cycles_per_record,2
rba8800,die_area_um2,14188.6
rba8800,excepted_endpoints,20604
rba8800,exceptions,14
rba8800,hold_slack_ns,0.006896
rba8800,max_delays_ns,10.909
rba8800,period_ns,0.909
rba8800,power_mw,32.2602
rba8800,setup_slack_ns,0.020819
rba8800,synth_cells,21906
rba8800,timed_endpoints,49270
rba8800,wire_length_um,191466
rba_eco1,bench_latency_cycles,6
rba_eco1,bench_workload_cycles,3998
rba_eco1,bench_workload_records,1999
rba_eco1,cell_area_um2,4131.78
rba_eco1,core_area_um2,13149.5
rba_eco1,cycles_per_record,2
rba_eco1,die_area_um2,14188.6
rba_eco1,excepted_endpoints,20600
rba_eco1,exceptions,14
rba_eco1,hold_slack_ns,0.006436
rba_eco1,max_delays_ns,11.111
rba_eco1,period_ns,1.111
rba_eco1,power_mw,26.1799
rba_eco1,setup_slack_ns,0.16513
rba_eco1,synth_cells,21934
rba_eco1,timed_endpoints,49268
rba_eco1,wire_length_um,176684
rba_eco2,bench_latency_cycles,6
rba_eco2,bench_workload_cycles,3998
rba_eco2,bench_workload_records,1999
rba_eco2,cell_area_um2,4246.86
rba_eco2,core_area_um2,13149.5
rba_eco2,cycles_per_record,2
rba_eco2,die_area_um2,14188.6
rba_eco2,excepted_endpoints,20600
rba_eco2,exceptions,14
rba_eco2,hold_slack_ns,0.00498
rba_eco2,max_delays_ns,11.111
rba_eco2,period_ns,1.111
rba_eco2,power_mw,26.5245
rba_eco2,setup_slack_ns,0.093774
rba_eco2,synth_cells,21979
rba_eco2,timed_endpoints,49283
rba_eco2,wire_length_um,195948
rba_lp,bench_latency_cycles,6
rba_lp,bench_workload_cycles,3998
rba_lp,bench_workload_records,1999
rba_lp,cell_area_um2,4260.82
rba_lp,core_area_um2,13149.5
rba_lp,cycles_per_record,2
rba_lp,die_area_um2,14188.6
rba_lp,excepted_endpoints,20646
rba_lp,exceptions,14
rba_lp,hold_slack_ns,0.007386
rba_lp,max_delays_ns,11.111
rba_lp,period_ns,1.111
rba_lp,power_mw,25.1929
rba_lp,setup_slack_ns,0.074456
rba_lp,synth_cells,22284
rba_lp,timed_endpoints,49375
rba_lp,wire_length_um,177526
rba_lp1,bench_latency_cycles,6
rba_lp1,bench_workload_cycles,3998
rba_lp1,bench_workload_records,1999
rba_lp1,cell_area_um2,4271.08
rba_lp1,core_area_um2,13149.5
rba_lp1,cycles_per_record,2
rba_lp1,die_area_um2,14188.6
rba_lp1,excepted_endpoints,14682
rba_lp1,exceptions,14
rba_lp1,hold_slack_ns,0.00751
rba_lp1,max_delays_ns,11.111
rba_lp1,period_ns,1.111
rba_lp1,power_mw,25.2861
rba_lp1,setup_slack_ns,0.116456
rba_lp1,synth_cells,22332
rba_lp1,timed_endpoints,49799
rba_lp1,wire_length_um,180127
rba_lp2,bench_latency_cycles,5
rba_lp2,bench_workload_cycles,3998
rba_lp2,bench_workload_records,1999
rba_lp2,cell_area_um2,4239.92
rba_lp2,core_area_um2,13149.5
rba_lp2,cycles_per_record,2
rba_lp2,die_area_um2,14188.6
rba_lp2,excepted_endpoints,14682
rba_lp2,exceptions,14
rba_lp2,hold_slack_ns,0.006568
rba_lp2,max_delays_ns,11.111
rba_lp2,period_ns,1.111
rba_lp2,power_mw,25.112
rba_lp2,setup_slack_ns,0.103498
rba_lp2,synth_cells,22854
rba_lp2,timed_endpoints,49799
rba_lp2,wire_length_um,179749
rba_spare,bench_latency_cycles,6
rba_spare,bench_workload_cycles,3998
rba_spare,bench_workload_records,1999
rba_spare,cell_area_um2,4246.86
rba_spare,core_area_um2,13149.5
rba_spare,cycles_per_record,2
rba_spare,die_area_um2,14188.6
rba_spare,excepted_endpoints,20600
rba_spare,exceptions,14
rba_spare,hold_slack_ns,0.00498
rba_spare,max_delays_ns,11.111
rba_spare,period_ns,1.111
rba_spare,power_mw,26.5244
rba_spare,setup_slack_ns,0.093774
rba_spare,synth_cells,21934
rba_spare,timed_endpoints,49268
rba_spare,wire_length_um,195749
