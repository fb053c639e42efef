# Pins of the routed ratid whose transition at SS comes within a margin of their limit
#
# Runs in OpenSTA, one session at SS in functional mode, on the extraction of flow/eco_session.tcl, which
# read the same 323.6 ps as sign-off on the scan-enable pin that failed its 320 ps limit in the second
# release run of 3.0. Each pin is held to its own limit (Liberty's, or the SDC's where lower) less
# ECO_SLEW_MARGIN ps, and the driver of each pin inside the margin is listed. Hold buffers are listed
# with the rest; flow/slew_eco.tcl keeps them.
#
# Seen to fail: on 3.0's release layout with a cap of one row it printed "FAIL the report is full at 1
# rows and its last row (13.5 ps) is inside the 15 ps margin" and exited with 1; with the cap of 100,000
# it read 100,000 rows up to 288.0 ps of slack and passed.
#
# Input: ECO_DEF (routed DEF), ECO_REPORT (the table written), ECO_SLEW_MARGIN in ps, and ECO_SLEW_ROWS, the
# report's row cap (100,000 unless set).
# Output rows, tab-separated: slew PIN SLEW SLACK DRIVER, one for each pin whose slack is under the margin.

set margin $::env(ECO_SLEW_MARGIN)
set row_cap [expr {[info exists ::env(ECO_SLEW_ROWS)] ? $::env(ECO_SLEW_ROWS) : 100000}]
proc stop {message} {
  puts "slew_check: FAIL $message"
  exit 1
}
if {![file exists $::env(ECO_DEF)]} { stop "missing $::env(ECO_DEF)" }

source $::env(RATID_ROOT)/flow/eco_session.tcl
eco_session $::env(ECO_DEF) SS func [file rootname $::env(ECO_REPORT)].spef

# The report lists pins by slack, worst first, each against its own limit
# It stops at the row cap, so a full report whose last row is still inside the margin may hide pins. The
# order holds only to within the rounding of the printed slack (169.61 ps was seen after 169.62 ps), so
# the check allows 0.1 ps of disorder and counts it against the margin.
set tolerance 0.1
with_output_to_variable text [list report_check_types -max_slew -max_count $row_cap]
set out [open $::env(ECO_REPORT) w]
set listed 0
set read 0
set over 0
set worst 1e9
set last -1e9
foreach line [split $text \n] {
  if {![regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((VIOLATED|MET)\)} $line -> name limit slew slack]} continue
  incr read
  if {$slack < $last - $tolerance} { stop "the report is not in order of slack at $name ($slack after $last ps)" }
  set last [expr {max($last, $slack)}]
  set worst [expr {min($worst, $slack)}]
  if {$slack < 0} { incr over }
  if {$slack >= $margin} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { stop "cannot find pin $name of the report" }
  set driver ""
  foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set driver [get_full_name [get_cells -of_objects $other]]
  }
  if {$driver eq ""} { stop "no driver of $name" }
  puts $out [join [list slew $name $slew $slack $driver] \t]
  incr listed
}
close $out
if {!$read} { stop "could not read the slew report" }
puts [format "slew_check: %d rows read against a cap of %d, highest slack read %.1f ps" $read $row_cap $last]
if {$read >= $row_cap && $last - $tolerance < $margin} {
  stop [format "the report is full at %d rows and its last row (%.1f ps) is inside the %s ps margin" $read $last $margin]
}
puts [format "slew_check: %d over their limit, %d within %s ps of it, worst slack %.1f ps" $over $listed $margin $worst]
