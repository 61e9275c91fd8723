name,figure,value
ppmd,bench_cycles_per_1000_symbols,5001.2
ppmd,cell_area_um2,9597.34
ppmd,core_area_um2,35278.9
ppmd,die_area_um2,37294.5
ppmd,excepted_endpoints,1480
ppmd,exceptions,30
ppmd,hold_slack_ns,-0.068059
ppmd,max_delays_ns,1.6
ppmd,period_ns,1
ppmd,power_mw,94.4165
ppmd,setup_slack_ns,-2.63164
ppmd,synth_cells,57872
ppmd,timed_endpoints,34552
ppmd,wire_length_um,401878
