name,figure,value
ratid,bench_candidates_per_second,540000
ratid,bench_latency_cycles,1078
ratid,cell_area_um2,5892.65
ratid,core_area_um2,30288.9
ratid,die_area_um2,31061.2
ratid,excepted_endpoints,316
ratid,exceptions,12
ratid,hold_slack_ns,0.005903
ratid,max_delays_ns,0.9042
ratid,period_ns,0.9042
ratid,power_mw,106.953
ratid,setup_slack_ns,0.025806
ratid,synth_cells,33062
ratid,timed_endpoints,27041
ratid,wire_length_um,322090
