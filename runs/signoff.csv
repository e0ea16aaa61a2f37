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
bazarduzu_icic,cell_area_um2,1.0471e+06
bazarduzu_icic,core_area_um2,4.95232e+06
bazarduzu_icic,die_area_um2,5.00618e+06
bazarduzu_icic,excepted_endpoints,17378
bazarduzu_icic,exceptions,31
bazarduzu_icic,hold_slack_ns,0.124419
bazarduzu_icic,max_delays_ns,55
bazarduzu_icic,period_ns,8.547
bazarduzu_icic,power_mw,117.021
bazarduzu_icic,setup_slack_ns,0.866222
bazarduzu_icic,synth_cells,51240
bazarduzu_icic,timed_endpoints,50928
bazarduzu_icic,wire_length_um,4.25589e+06
bazarduzu_icic_eco,cell_area_um2,1.03831e+06
bazarduzu_icic_eco,core_area_um2,5.11269e+06
bazarduzu_icic_eco,die_area_um2,5.16741e+06
bazarduzu_icic_eco,hold_slack_ns,0.092253
bazarduzu_icic_eco,period_ns,8.547
bazarduzu_icic_eco,power_mw,117.344
bazarduzu_icic_eco,setup_slack_ns,0.559254
bazarduzu_icic_eco,synth_cells,51427
bazarduzu_icic_eco,wire_length_um,4.3851e+06
