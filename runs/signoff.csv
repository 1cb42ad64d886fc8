name,figure,value
madang_dfe,bench_cycles_per_sample,4.5
madang_dfe,bench_equalizer_cycles,4
madang_dfe,cell_area_um2,513912
madang_dfe,core_area_um2,4.5604e+06
madang_dfe,die_area_um2,4.65735e+06
madang_dfe,excepted_endpoints,520
madang_dfe,exceptions,28
madang_dfe,hold_slack_ns,0.113374
madang_dfe,max_delays_ns,11.111
madang_dfe,period_ns,11.111
madang_dfe,power_mw,151.19
madang_dfe,setup_slack_ns,0.617162
madang_dfe,synth_cells,38524
madang_dfe,timed_endpoints,32626
madang_dfe,wire_length_um,2.90983e+06
madang_dfe_eco1,bench_cycles_per_sample,4.5
madang_dfe_eco1,bench_equalizer_cycles,4
madang_dfe_eco1,cell_area_um2,523078
madang_dfe_eco1,core_area_um2,4.5604e+06
madang_dfe_eco1,die_area_um2,4.65735e+06
madang_dfe_eco1,excepted_endpoints,520
madang_dfe_eco1,exceptions,28
madang_dfe_eco1,hold_slack_ns,0.142977
madang_dfe_eco1,max_delays_ns,11.111
madang_dfe_eco1,period_ns,11.111
madang_dfe_eco1,power_mw,151.762
madang_dfe_eco1,setup_slack_ns,0.615925
madang_dfe_eco1,synth_cells,38809
madang_dfe_eco1,timed_endpoints,32854
madang_dfe_eco1,wire_length_um,3.05389e+06
madang_dfe_eco2,bench_cycles_per_sample,4.5
madang_dfe_eco2,bench_equalizer_cycles,4
madang_dfe_eco2,cell_area_um2,523078
madang_dfe_eco2,core_area_um2,4.5604e+06
madang_dfe_eco2,die_area_um2,4.65735e+06
madang_dfe_eco2,excepted_endpoints,520
madang_dfe_eco2,exceptions,28
madang_dfe_eco2,hold_slack_ns,0.142977
madang_dfe_eco2,max_delays_ns,11.111
madang_dfe_eco2,period_ns,11.111
madang_dfe_eco2,power_mw,151.767
madang_dfe_eco2,setup_slack_ns,0.49263
madang_dfe_eco2,synth_cells,39268
madang_dfe_eco2,timed_endpoints,32854
madang_dfe_eco2,wire_length_um,3.06079e+06
madang_dfe_v2,bench_cycles_per_sample,4.5
madang_dfe_v2,bench_equalizer_cycles,4
madang_dfe_v2,cell_area_um2,511456
madang_dfe_v2,core_area_um2,4.5604e+06
madang_dfe_v2,die_area_um2,4.65735e+06
madang_dfe_v2,excepted_endpoints,520
madang_dfe_v2,exceptions,28
madang_dfe_v2,hold_slack_ns,0.121459
madang_dfe_v2,max_delays_ns,11.111
madang_dfe_v2,period_ns,11.111
madang_dfe_v2,power_mw,141.543
madang_dfe_v2,setup_slack_ns,0.801768
madang_dfe_v2,synth_cells,37869
madang_dfe_v2,timed_endpoints,33304
madang_dfe_v2,wire_length_um,2.6963e+06
madang_dfe_v2_1,bench_cycles_per_sample,4.5
madang_dfe_v2_1,bench_equalizer_cycles,4
madang_dfe_v2_1,cell_area_um2,510418
madang_dfe_v2_1,core_area_um2,4.5604e+06
madang_dfe_v2_1,die_area_um2,4.65735e+06
madang_dfe_v2_1,excepted_endpoints,520
madang_dfe_v2_1,exceptions,28
madang_dfe_v2_1,hold_slack_ns,0.148734
madang_dfe_v2_1,max_delays_ns,11.111
madang_dfe_v2_1,period_ns,11.111
madang_dfe_v2_1,power_mw,140.704
madang_dfe_v2_1,setup_slack_ns,0.259942
madang_dfe_v2_1,synth_cells,37676
madang_dfe_v2_1,timed_endpoints,33310
madang_dfe_v2_1,wire_length_um,2.7498e+06
madang_dfe_v2_2,bench_cycles_per_sample,4.5
madang_dfe_v2_2,bench_equalizer_cycles,4
madang_dfe_v2_2,cell_area_um2,504722
madang_dfe_v2_2,core_area_um2,4.5604e+06
madang_dfe_v2_2,die_area_um2,4.65735e+06
madang_dfe_v2_2,excepted_endpoints,526
madang_dfe_v2_2,exceptions,28
madang_dfe_v2_2,hold_slack_ns,0.127903
madang_dfe_v2_2,max_delays_ns,11.111
madang_dfe_v2_2,period_ns,11.111
madang_dfe_v2_2,power_mw,140.493
madang_dfe_v2_2,setup_slack_ns,0.71141
madang_dfe_v2_2,synth_cells,37823
madang_dfe_v2_2,timed_endpoints,33321
madang_dfe_v2_2,wire_length_um,2.6738e+06
