name,figure,value
bazarduzu_icic,bench_busy1_end_ns,149229
bazarduzu_icic,bench_busy1_start_ns,1205
bazarduzu_icic,bench_busy2_end_ns,337254
bazarduzu_icic,bench_busy2_start_ns,189230
bazarduzu_icic,bench_busy_end_ns,293255
bazarduzu_icic,bench_busy_start_ns,854
bazarduzu_icic,bench_idle_end_ns,189230
bazarduzu_icic,bench_idle_start_ns,150084
bazarduzu_icic,bench_symbol_cycles,17316
bazarduzu_icic,cell_area_um2,1.05792e+06
bazarduzu_icic,core_area_um2,4.95358e+06
bazarduzu_icic,die_area_um2,5.00745e+06
bazarduzu_icic,excepted_endpoints,17386
bazarduzu_icic,exceptions,31
bazarduzu_icic,hold_slack_ns,0.125514
bazarduzu_icic,max_delays_ns,55
bazarduzu_icic,period_ns,8.547
bazarduzu_icic,power_mw,117.806
bazarduzu_icic,setup_slack_ns,0.808116
bazarduzu_icic,synth_cells,51211
bazarduzu_icic,timed_endpoints,50928
bazarduzu_icic,wire_length_um,4.28417e+06
bazarduzu_icic_140,bench_busy1_end_ns,124876
bazarduzu_icic_140,bench_busy1_start_ns,1185
bazarduzu_icic_140,bench_busy2_end_ns,288571
bazarduzu_icic_140,bench_busy2_start_ns,164880
bazarduzu_icic_140,bench_busy_end_ns,245226
bazarduzu_icic_140,bench_busy_start_ns,854
bazarduzu_icic_140,bench_idle_end_ns,164880
bazarduzu_icic_140,bench_idle_start_ns,125591
bazarduzu_icic_140,bench_symbol_cycles,17316
bazarduzu_icic_140,cell_area_um2,1.07152e+06
bazarduzu_icic_140,core_area_um2,4.95358e+06
bazarduzu_icic_140,die_area_um2,5.00745e+06
bazarduzu_icic_140,excepted_endpoints,17386
bazarduzu_icic_140,exceptions,31
bazarduzu_icic_140,hold_slack_ns,0.064407
bazarduzu_icic_140,max_delays_ns,61.8
bazarduzu_icic_140,period_ns,7.142
bazarduzu_icic_140,power_mw,140.444
bazarduzu_icic_140,setup_slack_ns,0.396021
bazarduzu_icic_140,synth_cells,51641
bazarduzu_icic_140,timed_endpoints,50928
bazarduzu_icic_140,wire_length_um,4.33726e+06
bazarduzu_icic_140_eco,bench_busy1_end_ns,3220
bazarduzu_icic_140_eco,bench_busy1_start_ns,1228
bazarduzu_icic_140_eco,bench_busy2_end_ns,49393
bazarduzu_icic_140_eco,bench_busy2_start_ns,43223
bazarduzu_icic_140_eco,bench_busy_end_ns,245269
bazarduzu_icic_140_eco,bench_busy_start_ns,854
bazarduzu_icic_140_eco,bench_idle_end_ns,43223
bazarduzu_icic_140_eco,bench_idle_start_ns,3934
bazarduzu_icic_140_eco,bench_symbol_cycles,17316
bazarduzu_icic_140_eco,cell_area_um2,1.07502e+06
bazarduzu_icic_140_eco,core_area_um2,4.95358e+06
bazarduzu_icic_140_eco,die_area_um2,5.00745e+06
bazarduzu_icic_140_eco,excepted_endpoints,17502
bazarduzu_icic_140_eco,exceptions,31
bazarduzu_icic_140_eco,hold_slack_ns,0.064545
bazarduzu_icic_140_eco,max_delays_ns,61.8
bazarduzu_icic_140_eco,period_ns,7.142
bazarduzu_icic_140_eco,power_mw,140.545
bazarduzu_icic_140_eco,setup_slack_ns,0.39602
bazarduzu_icic_140_eco,synth_cells,51746
bazarduzu_icic_140_eco,timed_endpoints,51132
bazarduzu_icic_140_eco,wire_length_um,4.37123e+06
bazarduzu_icic_140_metal,bench_busy1_end_ns,124876
bazarduzu_icic_140_metal,bench_busy1_start_ns,1185
bazarduzu_icic_140_metal,bench_busy2_end_ns,288571
bazarduzu_icic_140_metal,bench_busy2_start_ns,164880
bazarduzu_icic_140_metal,bench_busy_end_ns,245226
bazarduzu_icic_140_metal,bench_busy_start_ns,854
bazarduzu_icic_140_metal,bench_idle_end_ns,164880
bazarduzu_icic_140_metal,bench_idle_start_ns,125591
bazarduzu_icic_140_metal,bench_symbol_cycles,17316
bazarduzu_icic_140_metal,cell_area_um2,1.07152e+06
bazarduzu_icic_140_metal,core_area_um2,4.95358e+06
bazarduzu_icic_140_metal,die_area_um2,5.00745e+06
bazarduzu_icic_140_metal,excepted_endpoints,17388
bazarduzu_icic_140_metal,exceptions,31
bazarduzu_icic_140_metal,hold_slack_ns,0.064407
bazarduzu_icic_140_metal,max_delays_ns,61.8
bazarduzu_icic_140_metal,period_ns,7.142
bazarduzu_icic_140_metal,power_mw,140.343
bazarduzu_icic_140_metal,setup_slack_ns,0.396021
bazarduzu_icic_140_metal,synth_cells,51581
bazarduzu_icic_140_metal,timed_endpoints,50934
bazarduzu_icic_140_metal,wire_length_um,4.33817e+06
bazarduzu_icic_compact,bench_busy1_end_ns,3631
bazarduzu_icic_compact,bench_busy1_start_ns,1247
bazarduzu_icic_compact,bench_busy2_end_ns,51015
bazarduzu_icic_compact,bench_busy2_start_ns,43632
bazarduzu_icic_compact,bench_busy_end_ns,293297
bazarduzu_icic_compact,bench_busy_start_ns,854
bazarduzu_icic_compact,bench_idle_end_ns,43632
bazarduzu_icic_compact,bench_idle_start_ns,4486
bazarduzu_icic_compact,bench_symbol_cycles,17316
bazarduzu_icic_compact,cell_area_um2,1.05862e+06
bazarduzu_icic_compact,core_area_um2,4.33329e+06
bazarduzu_icic_compact,die_area_um2,4.38368e+06
bazarduzu_icic_compact,excepted_endpoints,17502
bazarduzu_icic_compact,exceptions,31
bazarduzu_icic_compact,hold_slack_ns,0.129414
bazarduzu_icic_compact,max_delays_ns,55
bazarduzu_icic_compact,period_ns,8.547
bazarduzu_icic_compact,power_mw,118.257
bazarduzu_icic_compact,setup_slack_ns,1.01195
bazarduzu_icic_compact,synth_cells,51348
bazarduzu_icic_compact,timed_endpoints,51132
bazarduzu_icic_compact,wire_length_um,4.35603e+06
bazarduzu_icic_eco,bench_busy1_end_ns,3631
bazarduzu_icic_eco,bench_busy1_start_ns,1247
bazarduzu_icic_eco,bench_busy2_end_ns,51015
bazarduzu_icic_eco,bench_busy2_start_ns,43632
bazarduzu_icic_eco,bench_busy_end_ns,293297
bazarduzu_icic_eco,bench_busy_start_ns,854
bazarduzu_icic_eco,bench_idle_end_ns,43632
bazarduzu_icic_eco,bench_idle_start_ns,4486
bazarduzu_icic_eco,bench_symbol_cycles,17316
bazarduzu_icic_eco,cell_area_um2,1.06118e+06
bazarduzu_icic_eco,core_area_um2,4.95358e+06
bazarduzu_icic_eco,die_area_um2,5.00745e+06
bazarduzu_icic_eco,excepted_endpoints,17502
bazarduzu_icic_eco,exceptions,31
bazarduzu_icic_eco,hold_slack_ns,0.126595
bazarduzu_icic_eco,max_delays_ns,55
bazarduzu_icic_eco,period_ns,8.547
bazarduzu_icic_eco,power_mw,117.87
bazarduzu_icic_eco,setup_slack_ns,0.806269
bazarduzu_icic_eco,synth_cells,51348
bazarduzu_icic_eco,timed_endpoints,51132
bazarduzu_icic_eco,wire_length_um,4.31744e+06
bazarduzu_icic_metal,bench_busy1_end_ns,149229
bazarduzu_icic_metal,bench_busy1_start_ns,1205
bazarduzu_icic_metal,bench_busy2_end_ns,337254
bazarduzu_icic_metal,bench_busy2_start_ns,189230
bazarduzu_icic_metal,bench_busy_end_ns,293255
bazarduzu_icic_metal,bench_busy_start_ns,854
bazarduzu_icic_metal,bench_idle_end_ns,189230
bazarduzu_icic_metal,bench_idle_start_ns,150084
bazarduzu_icic_metal,bench_symbol_cycles,17316
bazarduzu_icic_metal,cell_area_um2,1.05792e+06
bazarduzu_icic_metal,core_area_um2,4.95358e+06
bazarduzu_icic_metal,die_area_um2,5.00745e+06
bazarduzu_icic_metal,excepted_endpoints,17388
bazarduzu_icic_metal,exceptions,31
bazarduzu_icic_metal,hold_slack_ns,0.125154
bazarduzu_icic_metal,max_delays_ns,55
bazarduzu_icic_metal,period_ns,8.547
bazarduzu_icic_metal,power_mw,117.701
bazarduzu_icic_metal,setup_slack_ns,0.808116
bazarduzu_icic_metal,synth_cells,51204
bazarduzu_icic_metal,timed_endpoints,50934
bazarduzu_icic_metal,wire_length_um,4.28577e+06
