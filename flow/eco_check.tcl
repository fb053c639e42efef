# Hold and setup ends of the routed ratid for one mode and one corner
#
# Runs in OpenSTA (openroad), the timer that sign-off uses, one mode and one corner a session. The
# router's own timer read the late edge through the scan clock muxes (OA222) about 9 ps slower than
# OpenSTA on the same extraction, which made shift-mode hold read 12 ps worse than sign-off and let a
# 2 ps repair margin spread over thousands of nets (runs/eco-01.rst).
#
# Input: ECO_DEF (routed DEF), ECO_MODE (func or shift), ECO_CORNER (SS, TT or FF), ECO_REPORT (the
# table written), ECO_HOLD_MARGIN and ECO_SETUP_WINDOW in ps.
# Output rows, tab-separated, times in ps:
#   hold   MODE CORNER PIN SLACK   every register data pin whose hold slack is under the margin
#   port   MODE CORNER PORT SLACK  every output port whose hold slack is under the margin
#   setup  MODE CORNER PIN SLACK   every register data pin whose setup slack is inside the window
#   worst  MODE CORNER SETUP HOLD  the session's worst slack of each kind
#   buffer MODE CORNER CELL HOLD DELAY SETUP  every hold buffer: the worst hold slack through it, its
#                                            delay, and the worst setup slack through it

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set margin $::env(ECO_HOLD_MARGIN)
set window $::env(ECO_SETUP_WINDOW)
set lib_dir $platform/lib/NLDM

proc stop {message} {
  puts "eco_check: FAIL $message"
  exit 1
}

foreach path [list $::env(ECO_DEF) $::env(RATID_[string toupper $mode]_SDC)] {
  if {![file exists $path]} { stop "missing $path" }
}

# Routed layout of one corner and mode, extracted
source $::env(RATID_ROOT)/flow/eco_session.tcl
eco_session $::env(ECO_DEF) $corner $mode [file rootname $::env(ECO_REPORT)].spef
set spef [file rootname $::env(ECO_REPORT)].spef

# Collect the ends
set out [open $::env(ECO_REPORT) w]
proc row {args} { puts $::out [join $args \t] }
set holds 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
  set pin [get_property $path endpoint]
  set slack [format %.2f [get_property $path slack]]
  if {[get_property $pin is_port]} {
    row port $mode $corner [get_full_name $pin] $slack
  } else {
    row hold $mode $corner [get_full_name $pin] $slack
  }
  incr holds
}
set setups 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $window] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} continue
  row setup $mode $corner [get_full_name $pin] [format %.2f [get_property $path slack]]
  incr setups
}
# Worst hold slack through each hold buffer, and the buffer's own delay with the wire that it drives
# A pin that no hold path reaches in this mode reads a slack of 1e6 and a delay of 0.
set buffers 0
foreach cell [get_cells -quiet {hold* eco*_hold_*}] {
  set name [get_full_name $cell]
  if {![regexp {^(hold[0-9]+|eco[0-9]+_hold_[0-9]+)$} $name]} continue
  set output [get_pins $name/Y]
  set slack [get_property $output slack_min]
  if {![string is double -strict $slack] || $slack > 1e6} { set slack 1e6 }
  set delay 0.0
  foreach edge {rise fall} {
    set from [get_property [get_pins $name/A] arrival_min_$edge]
    set to [get_property $output arrival_min_$edge]
    if {[string is double -strict $from] && [string is double -strict $to] && abs($from) < 1e6 && abs($to) < 1e6} {
      set delay [expr {max($delay, $to - $from)}]
    }
  }
  set setup [get_property $output slack_max]
  if {![string is double -strict $setup] || $setup > 1e6} { set setup 1e6 }
  row buffer $mode $corner $name [format %.2f $slack] [format %.2f $delay] [format %.2f $setup]
  incr buffers
}

set worst_setup [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
set worst_hold [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
row worst $mode $corner $worst_setup $worst_hold
close $out
file delete $spef
puts "eco_check: $mode $corner worst setup $worst_setup ps, worst hold $worst_hold ps, $holds ends under the $margin ps hold margin, $setups ends within $window ps of setup, $buffers hold buffers"
