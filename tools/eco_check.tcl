# Check of a routed layout in the router

# Count the rule violations and wiring faults that are left anywhere in the layout
set check_report [file dirname $::env(ECO_OUT)]/eco_check_drc.rpt
detailed_route -check_only -output_drc $check_report
set rule_faults [expr {[file size $check_report] ? [llength [regexp -all -inline -line {^violation type:} [read [open $check_report]]]] : 0}]
set wiring_faults [check_wiring]
puts "eco check: $rule_faults rule violations, $wiring_faults wiring faults"
set route_faults [expr {$rule_faults + $wiring_faults}]
