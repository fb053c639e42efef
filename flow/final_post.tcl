# After the final report of ratid

# Read the extracted parasitics for each corner
# The report above reads them once, which leaves the fast corner's hold a few ps off.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Report slack by corner
foreach corner $::env(CORNERS) {
  puts "final: corner $corner"
  report_checks -path_delay max -corner $corner -group_path_count 3 -format end
  report_checks -path_delay min -corner $corner -group_path_count 3 -format end
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
