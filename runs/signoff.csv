name,figure,value
ratid,bench_candidates_per_second,540000
ratid,bench_latency_cycles,1080
ratid,cell_area_um2,5892.68
ratid,core_area_um2,30288.9
ratid,die_area_um2,31061.2
ratid,excepted_endpoints,316
ratid,exceptions,12
ratid,hold_slack_ns,0.003116
ratid,max_delays_ns,0.9042
ratid,period_ns,0.9042
ratid,power_mw,103.721
ratid,setup_slack_ns,0.069694
ratid,standard_cell_power_mw,9.61714
ratid,synth_cells,32382
ratid,timed_endpoints,28343
ratid,wire_length_um,326296
ratid_1228,bench_candidates_per_second,540000
ratid_1228,bench_latency_cycles,1080
ratid_1228,candidates_per_second_at_grade,600002
ratid_1228,cell_area_um2,5892.68
ratid_1228,core_area_um2,30288.9
ratid_1228,die_area_um2,31061.2
ratid_1228,excepted_endpoints,316
ratid_1228,exceptions,12
ratid_1228,hold_slack_ns,0.003116
ratid_1228,max_delays_ns,0.8138
ratid_1228,period_ns,0.8138
ratid_1228,power_mw,114.893
ratid_1228,setup_slack_ns,0.010103
ratid_1228,standard_cell_power_mw,10.6725
ratid_1228,synth_cells,32382
ratid_1228,timed_endpoints,28343
ratid_1228,wire_length_um,326296
ratid_rect,bench_candidates_per_second,540000
ratid_rect,bench_latency_cycles,1080
ratid_rect,cell_area_um2,5837.45
ratid_rect,core_area_um2,24628.1
ratid_rect,die_area_um2,25353
ratid_rect,excepted_endpoints,316
ratid_rect,exceptions,12
ratid_rect,hold_slack_ns,0.003661
ratid_rect,max_delays_ns,0.9042
ratid_rect,period_ns,0.9042
ratid_rect,power_mw,103.659
ratid_rect,setup_slack_ns,0.01008
ratid_rect,standard_cell_power_mw,9.46097
ratid_rect,synth_cells,31299
ratid_rect,timed_endpoints,28361
ratid_rect,wire_length_um,343897
ratid_wide,bench_candidates_per_second,540000
ratid_wide,bench_latency_cycles,1081
ratid_wide,cell_area_um2,5878.85
ratid_wide,core_area_um2,30288.9
ratid_wide,die_area_um2,31061.2
ratid_wide,excepted_endpoints,316
ratid_wide,exceptions,12
ratid_wide,hold_slack_ns,0.003587
ratid_wide,max_delays_ns,0.9042
ratid_wide,period_ns,0.9042
ratid_wide,power_mw,102.805
ratid_wide,setup_slack_ns,0.010035
ratid_wide,standard_cell_power_mw,9.25768
ratid_wide,synth_cells,32433
ratid_wide,timed_endpoints,29283
ratid_wide,wire_length_um,321320
