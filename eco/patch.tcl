# Metal-only ECO of the ring defaults

set report_dir $::env(ECO_REPORT)
set reach $::env(ECO_REACH)
file mkdir $report_dir

proc stop {message} {
  puts "eco patch: FAIL $message"
  exit 1
}

read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the plan
set changes {}
proc eco_default {bit old new} { lappend ::changes [list $bit $old $new] }
source $::env(ECO_PLAN)
if {![llength $changes]} { stop "the plan changes no bit" }
puts "eco patch: [llength $changes] ring defaults to change"

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {first second} {
  lassign [centre $first] x1 y1
  lassign [centre $second] x2 y2
  return [expr {hypot($x1 - $x2, $y1 - $y2) / $::dbu}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc gate_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[string match NAND2* $master]} { return NAND2 }
  if {[string match NOR2* $master]} { return NOR2 }
  return ""
}

# Find the update register of each bit
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_ring\.update_reg\\?\[(\d+)\\?\]} [$inst getName] -> bit]} { dict set registers $bit $inst }
}
puts "eco patch: [dict size $registers] update registers"

# Describe the default gate of a bit: gate, its kind, the QN net and the reset net
proc default_gate {bit} {
  if {![dict exists $::registers $bit]} { error "no update register for bit $bit" }
  set register [dict get $::registers $bit]
  set data [[$register findITerm D] getNet]
  if {$data eq "NULL"} { error "[$register getName] has no data net" }
  set driver [driver_of $data]
  if {$driver eq ""} { error "net [$data getName] of [$register getName] has no driver" }
  set gate [$driver getInst]
  set kind [gate_kind $gate]
  if {$kind eq ""} { error "bit $bit: D is driven by [$gate getName] ([[$gate getMaster] getName]), not a NAND2 or NOR2" }
  set shift ""
  set reset ""
  foreach pin {A B} {
    set net [[$gate findITerm $pin] getNet]
    if {$net eq "NULL"} { error "[$gate getName]/$pin is open" }
    set source [driver_of $net]
    if {$source ne "" && [regexp "^u_ring\\.ring_sr\\\\?\\\[$bit\\\\?\\\]" [[$source getInst] getName]] && \
        [[$source getMTerm] getName] eq "QN"} {
      set shift $net
    } else {
      set reset $net
    }
  }
  if {$shift eq "" || $reset eq ""} { error "bit $bit: [$gate getName] does not read ring_sr\[$bit\] QN and a reset" }
  return [list $register $data $gate $kind $shift $reset]
}

# Reset nets of each polarity, as the unchanged default gates use them
set reset_nets {NAND2 {} NOR2 {}}
dict for {bit register} $registers {
  if {[catch {default_gate $bit} entry]} continue
  lassign $entry register data gate kind shift reset
  if {[lsearch -exact [dict get $reset_nets $kind] $reset] < 0} { dict lappend reset_nets $kind $reset }
}
foreach kind {NAND2 NOR2} {
  puts "eco patch: reset nets of the ${kind} defaults: [lmap net [dict get $reset_nets $kind] {$net getName}]"
  if {![llength [dict get $reset_nets $kind]]} { stop "no reset net feeds a $kind default" }
}

# Spares of the ring clusters that are still free: every input on the cluster's tie net, output open
proc free_spare {inst} {
  if {![regexp {^spare_(ring[^_]*)_} [$inst getName] -> cluster]} { return 0 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne "spare_${cluster}_lo")} { return 0 }
    if {[$iterm isOutputSignal] && $net ne "NULL"} { return 0 }
  }
  return 1
}

set spares {}
foreach inst [$block getInsts] {
  if {[gate_kind $inst] ne "" && [free_spare $inst]} { lappend spares $inst }
}
puts "eco patch: [llength $spares] free NAND2 and NOR2 spares in the ring clusters"

# Nearest pin of a net to a cell
proc nearest_pin {net inst} {
  set best ""
  foreach iterm [$net getITerms] {
    set gap [distance $inst [$iterm getInst]]
    if {$best eq "" || $gap < $best} { set best $gap }
  }
  return $best
}

# Swap each changed bit's gate for a spare of the other kind
# A default of 1 is a NAND2 of the shift register's QN and the inverted ring reset, a default of 0 a
# NOR2 of QN and the reset. The old gate stays placed, its inputs on their nets and its output open.
set used {}
set changed_nets {}
set table [open $report_dir/swaps.tsv w]
puts $table "bit\told\tnew\tregister\told gate\tspare\tspare to register (um)\tQN net\treset net\treset pin distance (um)"
foreach change $changes {
  lassign $change bit old new
  if {[catch {default_gate $bit} entry]} { stop $entry }
  lassign $entry register data gate kind shift reset
  set expected [expr {$old ? "NAND2" : "NOR2"}]
  if {$kind ne $expected} { stop "bit $bit: the default $old should be a $expected, found $kind [$gate getName]" }
  set wanted [expr {$new ? "NAND2" : "NOR2"}]

  # Take the nearest free spare of the wanted kind
  set spare ""
  set spare_gap ""
  foreach candidate $spares {
    if {[gate_kind $candidate] ne $wanted || [lsearch -exact $used $candidate] >= 0} continue
    set gap [distance $register $candidate]
    if {$spare eq "" || $gap < $spare_gap || ($gap == $spare_gap && [$candidate getName] < [$spare getName])} {
      set spare $candidate
      set spare_gap $gap
    }
  }
  if {$spare eq ""} { stop "bit $bit: no free $wanted spare is left" }
  if {$spare_gap > $reach} { stop "bit $bit: the nearest $wanted spare [$spare getName] lies [format %.1f $spare_gap] um away, beyond $reach" }

  # Take the reset net of that polarity with a pin nearest to the spare
  set reset_net ""
  set reset_gap ""
  foreach net [dict get $reset_nets $wanted] {
    set gap [nearest_pin $net $spare]
    if {$reset_net eq "" || $gap < $reset_gap} {
      set reset_net $net
      set reset_gap $gap
    }
  }

  # Rewire: spare inputs off the tie, old output off D
  # Spares and their tie nets are dont_touch; the flags are lifted for the edit and set again after it.
  set tie [[$spare findITerm A] getNet]
  set held [list $spare $tie]
  foreach object $held { $object setDoNotTouch 0 }
  foreach pin {A B} { [$spare findITerm $pin] disconnect }
  [$spare findITerm A] connect $shift
  [$spare findITerm B] connect $reset_net
  [$gate findITerm Y] disconnect
  [$spare findITerm Y] connect $data
  foreach object $held { $object setDoNotTouch 1 }
  lappend used $spare
  foreach net [list $data $shift $reset_net $tie] {
    if {[lsearch -exact $changed_nets $net] < 0} { lappend changed_nets $net }
  }
  puts $table [join [list $bit $old $new [$register getName] "[$gate getName] [[$gate getMaster] getName]" \
    "[$spare getName] [[$spare getMaster] getName]" [format %.2f $spare_gap] [$shift getName] [$reset_net getName] \
    [format %.2f $reset_gap]] "\t"]
  puts "eco patch: bit $bit $old->$new: [$gate getName] ([[$gate getMaster] getName]) replaced by [$spare getName], [format %.2f $spare_gap] um from the register"
}
close $table

# Cut the changed nets' wires
set wired 0
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wired
  }
}
puts "eco patch: [llength $used] spares used, [llength $changed_nets] nets changed, $wired of them had wires"

# Hold every other signal net
# The router keeps a special net's wires as they are and routes around them, so only the changed nets
# get new wires; the flags are cleared again before the layout is written.
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $changed_nets $net] >= 0} continue
  $net setSpecial
  lappend held $net
}
puts "eco patch: [llength $held] signal nets held"

# Route the changed nets on the signal layers
# ECO_ROUTE_ARGS mends antennas by metal alone, so that no cell is added.
set_routing_layers -signal M2-M7
global_route
detailed_route -or_seed 1 -droute_end_iter 64 -verbose 1 -output_drc $report_dir/route_drc.rpt {*}$::env(ECO_ROUTE_ARGS)
foreach net $held { $net clearSpecial }

# Check the whole layout again: rules and wiring by the router's own check, then antennas
foreach net $changed_nets {
  if {[$net getWire] eq "NULL"} { stop "net [$net getName] was not routed" }
}
source $::env(ECO_CHECK_TCL)
if {![info exists route_faults]} { stop "the routing check set no fault count" }
if {$route_faults} { stop "$route_faults rule or wiring faults are left" }
set antennas [check_antennas -report_file $report_dir/antennas.rpt]
if {$antennas} { stop "$antennas nets break the antenna rule" }

# Write the lists and the patched layout
set file [open $report_dir/spares_used.txt w]
foreach spare $used { puts $file [$spare getName] }
close $file
set file [open $report_dir/nets_changed.txt w]
foreach net $changed_nets { puts $file [$net getName] }
close $file
write_db $::env(ECO_OUT)
puts "eco patch: wrote $::env(ECO_OUT)"
