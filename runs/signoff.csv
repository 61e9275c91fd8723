name,figure,value
ppmd,bench_cycles_per_1000_symbols,5001.2
ppmd,cell_area_um2,8668.9
ppmd,core_area_um2,35278.9
ppmd,die_area_um2,37294.5
ppmd,excepted_endpoints,3814
ppmd,exceptions,32
ppmd,hold_slack_ns,0.001692
ppmd,max_delays_ns,6.6
ppmd,period_ns,1
ppmd,power_mw,94.4184
ppmd,setup_slack_ns,0.010155
ppmd,synth_cells,55646
ppmd,timed_endpoints,34071
ppmd,wire_length_um,386233
