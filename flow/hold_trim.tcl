# Hold-buffer trim on the routed ratid
#
# Takes out every hold buffer whose paths keep the trim's hold slack without it, as flow/eco_check.tcl
# read the routed layout in six sessions (two modes, three corners, one each). A chain of buffers is
# judged from its driver down: a buffer goes when, in every session, its worst hold slack less its own
# delay and the delay of the buffers already taken from its paths is at least ECO_TRIM_KEEP. Its loads
# then hang on its input net, and that net alone is routed again.
#
# The driver then carries the buffer's wire and loads, which slows the setup paths through it. A full
# adder's sum output that took over a buffer's wire to two memory pins lost 227 ps at SS in a trial, so
# a buffer that drives a memory pin stays, and so does one whose setup slack at SS is under
# ECO_TRIM_SETUP. A buffer on a path that already misses setup may go, because its own delay is part of
# the miss: on 3.0's first trial two hold buffers put 128 ps on res_ready's path, which missed by 29 ps.
#
# Input: ECO_IN (routed database), ECO_OUT (database written), ECO_REPORTS (folder of the six tables),
# ECO_TRIM_KEEP and ECO_TRIM_SETUP (ps), ECO_TRIM_LIST (the names taken out, written).

set keep $::env(ECO_TRIM_KEEP)
set setup_guard $::env(ECO_TRIM_SETUP)

proc stop {message} {
  puts "trim: FAIL $message"
  exit 1
}

# Read the buffer rows of the six tables
set reports [lsort [glob -nocomplain $::env(ECO_REPORTS)/*.tsv]]
if {[llength $reports] != 6} { stop "expected 6 timing tables in $::env(ECO_REPORTS), found [llength $reports]" }
set timing {}
foreach report $reports {
  set channel [open $report]
  set rows 0
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "buffer"} continue
    if {[llength $fields] != 7} { stop "unread line in $report: $line" }
    lassign $fields kind mode corner name slack delay setup
    if {![string is double -strict $slack] || ![string is double -strict $delay] || ![string is double -strict $setup]} {
      stop "unread numbers in $report: $line"
    }
    dict set timing $name "$mode $corner" [list $slack $delay $setup]
    incr rows
  }
  close $channel
  if {!$rows} { stop "$report has no buffer rows" }
}
dict for {name sessions} $timing {
  if {[dict size $sessions] != 6} { stop "$name is timed in [dict size $sessions] sessions, not 6" }
}
puts "trim: [dict size $timing] hold buffers timed in six sessions"

read_db $::env(ECO_IN)
set block [ord::get_db_block]

# Hold buffer that drives a buffer's input, or ""
proc feeding_buffer {inst} {
  set net [[$inst findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $::timing [[$iterm getInst] getName]]} { return [[$iterm getInst] getName] }
  }
  return ""
}

# Chains of buffers: each buffer's followers, and the chains' first buffers
set followers {}
set firsts {}
dict for {name sessions} $timing {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { stop "hold buffer $name is not in the layout" }
  set feeder [feeding_buffer $inst]
  if {$feeder eq ""} { lappend firsts $name } else { dict lappend followers $feeder $name }
}

# Judge each chain from its driver down
set taken {}
proc judge {name spent} {
  set inst [[ord::get_db_block] findInst $name]
  set output [[$inst findITerm Y] getNet]
  # A buffer at a port or at a port's own buffer stays, since the flow keeps that buffer as it is
  set fits [expr {![llength [$output getBTerms]] && ![$inst isDoNotTouch]}]
  foreach iterm [$output getITerms] {
    if {[[$iterm getInst] isDoNotTouch] || [[[$iterm getInst] getMaster] isBlock]} { set fits 0 }
  }
  dict for {session values} [dict get $::timing $name] {
    lassign $values slack delay setup
    if {[lindex $session 1] eq "SS" && $setup < $::setup_guard && $setup >= 0} { set fits 0 }
    set before [expr {[dict exists $spent $session] ? [dict get $spent $session] : 0.0}]
    if {$slack - $before - $delay < $::keep} { set fits 0 }
  }
  if {$fits} {
    lappend ::taken $name
    dict for {session values} [dict get $::timing $name] {
      dict set spent $session [expr {([dict exists $spent $session] ? [dict get $spent $session] : 0.0) + [lindex $values 1]}]
    }
  }
  if {[dict exists $::followers $name]} {
    foreach follower [dict get $::followers $name] { judge $follower $spent }
  }
}
foreach name $firsts { judge $name {} }
puts "trim: [llength $taken] of [dict size $timing] hold buffers keep $keep ps of hold slack without them"

# Take the buffers out
remove_fillers
global_route -start_incremental
set area 0.0
set rerouted {}
foreach name $taken {
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  dict set rerouted [$input getName] 1
}
foreach name [dict keys $rerouted] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { stop "net $name vanished" }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "trim: [llength $taken] buffers out, [format %.2f $area] um2, [dict size $rerouted] nets to route again"

# Route the changed nets and fill again
global_route -end_incremental
detailed_route -output_drc $::env(RESULTS_DIR)/5_4_trim_drc.rpt -verbose 1
set fillers {}
foreach flavour {L R SL} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fillers ${name}_ASAP7_75t_$flavour }
}
filler_placement $fillers
global_connect
set channel [open $::env(ECO_TRIM_LIST) w]
puts $channel [join $taken \n]
close $channel
write_db $::env(ECO_OUT)
puts "trim: wrote $::env(ECO_OUT)"
