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

foreach path [list $::env(ECO_DEF) $::env(RATID_ROOT)/constraints/ratid_$mode.sdc] {
  if {![file exists $path]} { stop "missing $path" }
}

# Views of one corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
foreach flavour {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
read_def $::env(ECO_DEF)

# Extract the routed wires
# Via resistances in ohms a cut, the platform's values; the technology LEF gives none.
set tech [ord::get_db_tech]
foreach {via ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $via] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $::env(ECO_REPORT)].spef
write_spef $spef
read_spef $spef

# Keep the clock gates open in shift mode
source $::env(RATID_ROOT)/flow/open_gates.tcl
if {$mode eq "shift"} { puts "eco_check: SE held at 0 on [open_clock_gates] clock gates" }

# Constraints of the mode, with the tree built
set ::clock_tree_built 1
cd $::env(RATID_ROOT)
read_sdc constraints/ratid_$mode.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

set held [held_clock_gates]
if {$held} { stop "$held clock-gate enables held at 1, which leaves their registers untimed" }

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
set worst_setup [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
set worst_hold [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
row worst $mode $corner $worst_setup $worst_hold
close $out
file delete $spef
puts "eco_check: $mode $corner worst setup $worst_setup ps, worst hold $worst_hold ps, $holds ends under the $margin ps hold margin, $setups ends within $window ps of setup"
