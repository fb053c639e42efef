# Reference pins of the port budgets of one block
#
# The port budgets count from the registers' mean clock arrival. The constraints carry that mean as one
# register clock pin for each clock, the one whose arrival lies nearest the mean at every corner of the
# routed layout, and time each port from it with -reference_pin. This script times the routed block at
# SS, TT and FF, in a session of its own for each mode and corner, and either
#   REFERENCE_JOB=write: writes the block's reference file (REFERENCE_FILE) with the nearest pins, or
#   REFERENCE_JOB=check: holds the pins of the committed file to the mean, within REFERENCE_TOLERANCE ps
#     at every corner, and fails otherwise.
# Each register's early and late clock arrival, with the constraints' derates, is held to the registers'
# mean early and mean late arrival: hold timing counts a budget from the pin's early arrival and setup from
# its late one. Clock gates, lockup latches and the memories are no registers here. Spare flops count in
# the means, but none is chosen as a reference.
#
# Environment: REFERENCE_JOB, REFERENCE_FILE, REFERENCE_BLOCK (a line naming the block), RESULTS_DIR,
# RATID_FUNC_SDC, RATID_SHIFT_SDC, REFERENCE_OUT (a work folder) and RATID_ROOT.

set script [file normalize [info script]]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set results $::env(RESULTS_DIR)
set out_dir $::env(REFERENCE_OUT)
set corners {SS TT FF}
set mode_clocks {func {core_clk cap_clk ring_clk} shift {scan_clk}}

proc stop {message} {
  puts "reference-pins: FAIL $message"
  exit 1
}

# One mode and corner: write each register clock pin's arrival
if {[info exists ::env(REFERENCE_SESSION)]} {
  lassign $::env(REFERENCE_SESSION) mode corner
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
  foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} { read_lef $platform/lef/$macro.lef }
  foreach flavour {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} { read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_211120.lib.gz }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  }
  foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} { read_liberty $lib_dir/$macro.lib }
  read_def $results/6_final.def
  read_spef $results/6_final.spef
  source $::env(RATID_ROOT)/flow/open_gates.tcl
  if {$mode eq "shift"} { open_clock_gates }
  read_sdc $::env(RATID_[string toupper $mode]_SDC)
  set_propagated_clock [all_clocks]

  set stream [open $out_dir/arrivals_${mode}_$corner.txt w]
  foreach clock [dict get $mode_clocks $mode] {
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_macro]} continue
      if {[string match ICG* [get_property $cell ref_name]]} continue
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        close $stream
        stop "$mode $corner: no clock arrival at [get_full_name $pin]"
      }
      puts $stream [list $clock [get_full_name $pin] $early $late]
      incr count
    }
    if {!$count} { close $stream; stop "$mode $corner: no register on $clock" }
    puts "reference-pins: $mode $corner: $clock, $count register clock pins"
  }
  close $stream
  exit 0
}

# Start the sessions, every mode and corner side by side
set job $::env(REFERENCE_JOB)
if {$job ni {write check}} { stop "REFERENCE_JOB is '$job', not write or check" }
file mkdir $out_dir
set sessions {}
foreach mode [dict keys $mode_clocks] {
  foreach corner $corners {
    file delete $out_dir/arrivals_${mode}_$corner.txt
    set ::env(REFERENCE_SESSION) [list $mode $corner]
    lappend sessions [list $mode $corner] \
      [open "|[list [info nameofexecutable] -exit -no_init -threads 1 $script] >& $out_dir/session_${mode}_$corner.log" w]
  }
}
unset ::env(REFERENCE_SESSION)
set failed {}
foreach {name channel} $sessions {
  if {[catch {close $channel}]} { lappend failed $name }
  lassign $name mode corner
  set log [open $out_dir/session_${mode}_$corner.log]
  foreach line [split [read $log] \n] { if {[string match "reference-pins:*" $line]} { puts $line } }
  close $log
}
if {[llength $failed]} { stop "sessions failed: [join $failed {, }]" }

# Gather {clock {pin {corner {early late}}}} and each clock's mean {early late} at each corner
set arrivals {}
set means {}
foreach mode [dict keys $mode_clocks] {
  foreach corner $corners {
    set channel [open $out_dir/arrivals_${mode}_$corner.txt]
    set sums {}
    set counts {}
    while {[gets $channel line] >= 0} {
      lassign $line clock pin early late
      dict set arrivals $clock $pin $corner [list $early $late]
      if {[dict exists $sums $clock]} {
        lassign [dict get $sums $clock] early_sum late_sum
        dict set sums $clock [list [expr {$early_sum + $early}] [expr {$late_sum + $late}]]
      } else {
        dict set sums $clock [list $early $late]
      }
      dict incr counts $clock
    }
    close $channel
    dict for {clock sum} $sums {
      set count [dict get $counts $clock]
      dict set means $clock $corner [lmap value $sum { expr {$value / $count} }]
    }
  }
}

# Offsets {early late} of a pin from the means at a corner
proc corner_offsets {clock pin corner} {
  upvar #0 arrivals arrivals means means
  lassign [dict get $arrivals $clock $pin $corner] early late
  lassign [dict get $means $clock $corner] early_mean late_mean
  list [expr {$early - $early_mean}] [expr {$late - $late_mean}]
}

# Largest distance of a pin's early or late arrival from the mean over the corners; a pin missing at a
# corner has none
proc distance {clock pin} {
  upvar #0 arrivals arrivals corners corners
  set worst 0.0
  foreach corner $corners {
    if {![dict exists $arrivals $clock $pin $corner]} { return "" }
    foreach offset [corner_offsets $clock $pin $corner] { set worst [expr {max($worst, abs($offset))}] }
  }
  return $worst
}

proc offsets {clock pin} {
  upvar #0 corners corners
  join [lmap corner $corners { format %+.1f/%+.1f {*}[corner_offsets $clock $pin $corner] }] ", "
}

proc mean_line {clock} {
  upvar #0 means means corners corners
  join [lmap corner $corners { format %.1f/%.1f {*}[dict get $means $clock $corner] }] ", "
}

set clocks [concat {*}[dict values $mode_clocks]]
set variables {core_clk ::ratid_core_reference cap_clk ::ratid_cap_reference ring_clk ::ratid_ring_reference
               scan_clk ::ratid_scan_reference}

if {$job eq "write"} {
  set lines [list \
    "# Reference pins of the port budgets of $::env(REFERENCE_BLOCK)" \
    "# Generated by scripts/reference_pins.tcl (make reference-pins) from the routed layout; not edited by hand." \
    "# For each clock, the register clock pin whose early and late clock arrival lie nearest the registers'" \
    "# mean early and late arrival at SS, TT and FF. The mode files time every port budget from it" \
    "# (-reference_pin), so that the budgets count from the mean clock arrival at the registers." \
    "# Mean early/late arrival and the pin's offsets at SS, TT and FF, in ps, with the constraints' derates:"]
  set names {}
  foreach clock $clocks {
    set best ""
    foreach pin [lsort [dict keys [dict get $arrivals $clock]]] {
      # Spare flops count in the mean but are no reference, since a metal-only fix may take one
      if {[string match spare_* $pin]} continue
      set gap [distance $clock $pin]
      if {$gap ne "" && ($best eq "" || $gap < [lindex $best 0])} { set best [list $gap $pin] }
    }
    if {$best eq ""} { stop "$clock: no register has an arrival at every corner" }
    set pin [lindex $best 1]
    lappend lines [format "#   %-9s mean %s; offset %s" $clock [mean_line $clock] [offsets $clock $pin]]
    dict set names $clock $pin
    puts [format "reference-pins: %s: %s, %.1f ps at most from the mean" $clock $pin [lindex $best 0]]
  }
  lappend lines ""
  foreach clock $clocks { lappend lines [list set [dict get $variables $clock] [dict get $names $clock]] }
  set stream [open $::env(REFERENCE_FILE) w]
  puts $stream [join $lines \n]
  close $stream
  puts "reference-pins: written to $::env(REFERENCE_FILE)"
  exit 0
}

# Check: read the committed pins and hold each to the mean
set tolerance $::env(REFERENCE_TOLERANCE)
set channel [open $::env(REFERENCE_FILE)]
set committed {}
while {[gets $channel line] >= 0} {
  if {[regexp {^set (::ratid_\w+_reference) (.+)$} $line -> variable value]} { dict set committed $variable [lindex $value 0] }
}
close $channel
set failures 0
foreach clock $clocks {
  set variable [dict get $variables $clock]
  if {![dict exists $committed $variable]} { puts "reference-pins: $clock: $variable is not set in $::env(REFERENCE_FILE)"; incr failures; continue }
  set pin [dict get $committed $variable]
  set gap [distance $clock $pin]
  if {$gap eq ""} { puts "reference-pins: $clock: $pin is no register clock pin of $clock at every corner"; incr failures; continue }
  set verdict [expr {$gap <= $tolerance ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} { incr failures }
  puts [format "reference-pins: %s: %s, mean early/late %s ps, offset %s ps, within %.1f ps: %s" $clock $pin [mean_line $clock] [offsets $clock $pin] $tolerance $verdict]
}
if {$failures} { stop "$failures of [llength $clocks] reference pins are missing or farther than $tolerance ps from the mean" }
puts "reference-pins: PASS every reference pin within $tolerance ps of the mean at SS, TT and FF"
exit 0
