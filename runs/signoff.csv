name,figure,value
ratid,bench_candidates_per_second,540000
ratid,bench_latency_cycles,1078
ratid,cell_area_um2,5621.1
ratid,core_area_um2,30288.9
ratid,die_area_um2,31061.2
ratid,excepted_endpoints,316
ratid,exceptions,12
ratid,hold_slack_ns,0.006352
ratid,max_delays_ns,0.9042
ratid,period_ns,0.9042
ratid,power_mw,103.39
ratid,setup_slack_ns,0.010323
ratid,standard_cell_power_mw,9.28807
ratid,synth_cells,31084
ratid,timed_endpoints,27111
ratid,wire_length_um,320195
