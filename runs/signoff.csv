name,figure,value
ppmd,bench_cycles_per_1000_symbols,5001.2
ppmd,cell_area_um2,9722.31
ppmd,core_area_um2,35278.9
ppmd,die_area_um2,37294.5
ppmd,excepted_endpoints,4062
ppmd,exceptions,32
ppmd,hold_slack_ns,-0.012989
ppmd,max_delays_ns,6.6
ppmd,period_ns,1
ppmd,power_mw,95.0139
ppmd,setup_slack_ns,-0.049987
ppmd,synth_cells,58090
ppmd,timed_endpoints,34537
ppmd,wire_length_um,423728
