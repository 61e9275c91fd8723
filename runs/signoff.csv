name,figure,value
ppmd,bench_cycles_per_1000_symbols,5001.2
ppmd,cell_area_um2,8819.31
ppmd,core_area_um2,32838.2
ppmd,die_area_um2,34537.1
ppmd,excepted_endpoints,3904
ppmd,exceptions,32
ppmd,hold_slack_ns,0.005062
ppmd,max_delays_ns,6.6
ppmd,period_ns,1
ppmd,power_mw,93.5377
ppmd,setup_slack_ns,0.005098
ppmd,synth_cells,61484
ppmd,timed_endpoints,34273
ppmd,wire_length_um,407010
