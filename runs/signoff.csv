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
ratid_201,bench_candidates_per_second,540000
ratid_201,bench_latency_cycles,1078
ratid_201,cell_area_um2,5892.65
ratid_201,core_area_um2,30288.9
ratid_201,die_area_um2,31061.2
ratid_201,excepted_endpoints,316
ratid_201,exceptions,12
ratid_201,hold_slack_ns,0.005903
ratid_201,max_delays_ns,0.9042
ratid_201,period_ns,0.9042
ratid_201,power_mw,106.952
ratid_201,setup_slack_ns,0.025806
ratid_201,synth_cells,32703
ratid_201,timed_endpoints,27041
ratid_201,wire_length_um,322107
ratid_eco,bench_candidates_per_second,540000
ratid_eco,bench_latency_cycles,1078
ratid_eco,cell_area_um2,5658.37
ratid_eco,core_area_um2,30288.9
ratid_eco,die_area_um2,31061.2
ratid_eco,excepted_endpoints,316
ratid_eco,exceptions,12
ratid_eco,hold_slack_ns,0.003031
ratid_eco,max_delays_ns,0.9042
ratid_eco,period_ns,0.9042
ratid_eco,power_mw,106.926
ratid_eco,setup_slack_ns,0.019995
ratid_eco,synth_cells,33062
ratid_eco,timed_endpoints,26775
ratid_eco,wire_length_um,400065
