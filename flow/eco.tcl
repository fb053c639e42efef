# Routed-layout hold ECO of ratid
#
# Mends only the ends that fail. flow/eco_check.tcl times the routed layout in OpenSTA, one mode and
# corner a session, and lists every register data pin whose hold slack lies under the margin, with the
# setup slack of the pins near setup. This script puts one or more delay cells before each listed pin,
# sized by the Liberty delay of the cell at the corner where the pin fails, and refused where the late
# delay at any corner would eat the pin's setup slack. Only the new cells move; the nets whose pins
# change lose their wires and are routed again.
#
# Input: ECO_IN (routed database), ECO_OUT (database written), ECO_REPORTS (folder of eco_check tables),
# ECO_HOLD_TARGET and ECO_SETUP_GUARD in ps, ECO_ROUND (a tag in the new cells' names).

set target $::env(ECO_HOLD_TARGET)
set guard $::env(ECO_SETUP_GUARD)
set round $::env(ECO_ROUND)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

proc stop {message} {
  puts "eco: FAIL $message"
  exit 1
}

# Delay cells and their delays in ps
# From the platform's RVT Liberty tables at 10 ps input slew and 0.72 fF load: the smaller of rise
# and fall counts for hold, the larger for setup.
set cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set early {
  FF {14.8 21.7 29.4 37.8}
  TT {19.9 29.3 39.7 51.1}
  SS {28.3 42.2 57.8 74.8}
}
set late {
  FF {15.3 24.1 34.1 45.2}
  TT {20.8 33.6 48.2 64.2}
  SS {30.4 50.8 74.1 99.5}
}

# Read the tables
set reports [lsort [glob -nocomplain $::env(ECO_REPORTS)/*.tsv]]
if {[llength $reports] != 6} { stop "expected 6 timing tables in $::env(ECO_REPORTS), found [llength $reports]" }
set need {}
set setup {}
set ports {}
foreach report $reports {
  set channel [open $report]
  set worst 0
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "buffer" && [llength $fields] == 7} continue
    if {[llength $fields] != 5} { stop "unread line in $report: $line" }
    lassign $fields kind mode corner name slack
    switch -- $kind {
      hold {
        set missing [expr {$target - $slack}]
        if {![dict exists $need $name $corner] || [dict get $need $name $corner] < $missing} {
          dict set need $name $corner $missing
        }
      }
      port { lappend ports "$name ($mode $corner, $slack ps)" }
      setup {
        if {![dict exists $setup $name $corner] || [dict get $setup $name $corner] > $slack} {
          dict set setup $name $corner $slack
        }
      }
      worst { set worst 1 }
      default { stop "unknown row kind $kind in $report" }
    }
  }
  close $channel
  if {!$worst} { stop "$report has no worst row: the timing session did not end" }
}
puts "eco: [dict size $need] pins under the hold target, [llength $ports] output ports"
foreach port $ports { puts "eco: output port not mended: $port" }

# Choose the delay cells of each pin
# The largest cell first, then the smallest that covers what is left, at every corner where the pin fails.
proc delay_of {table corner chain} {
  set total 0.0
  foreach index $chain { set total [expr {$total + [lindex [dict get $table $corner] $index]}] }
  return $total
}
set plan {}
set refused {}
dict for {name corners} $need {
  set chain {}
  for {set step 0} {$step < 3} {incr step} {
    set short 0.0
    dict for {corner missing} $corners {
      set short [expr {max($short, $missing - [delay_of $early $corner $chain])}]
    }
    if {$short <= 0} break
    set pick 3
    for {set index 0} {$index < 4} {incr index} {
      set enough 1
      dict for {corner missing} $corners {
        if {[delay_of $early $corner [concat $chain $index]] < $missing} { set enough 0 }
      }
      if {$enough} { set pick $index; break }
    }
    lappend chain $pick
  }
  set fits 1
  foreach corner {SS TT FF} {
    if {[dict exists $setup $name $corner]} {
      if {[delay_of $late $corner $chain] > [dict get $setup $name $corner] - $guard} { set fits 0 }
    }
  }
  if {$fits} {
    dict set plan $name $chain
  } else {
    lappend refused $name
    puts "eco: refused $name: [lmap index $chain { lindex $cells $index }] would break setup"
  }
}

# Read the layout
foreach flavour {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} { read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_211120.lib.gz }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
read_db $::env(ECO_IN)
set block [ord::get_db_block]

# Record each signal net's pins and their places
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set places {}
    foreach iterm [$net getITerms] {
      lappend places [[$iterm getInst] getName]/[[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation]
    }
    dict set pins [$net getName] [lsort $places]
  }
  return $pins
}

# Put the delay cells in
remove_fillers
global_route -start_incremental
set before [net_pins]
set old_insts [$block getInsts]
set added 0
set added_area 0.0
dict for {name chain} $plan {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { stop "pin $name is not in the layout" }
  foreach index $chain {
    set cell [lindex $cells $index]
    # The router appends a number to the names given
    set new [insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name eco${round}_hold_ -net_name eco${round}_hold_net_]
    set inst [$block findInst [get_full_name $new]]
    if {$inst eq "NULL"} { stop "no new cell after insert_buffer at $name" }
    set master [$inst getMaster]
    set added_area [expr {$added_area + [$master getWidth] * [$master getHeight] / 1e6}]
    incr added
  }
}
puts "eco: $added delay cells on [dict size $plan] pins, [format %.2f $added_area] um2"

# Legalize the new cells alone
foreach inst $old_insts {
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst $old_insts {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# Drop the wires of every net whose pins changed or moved
set after [net_pins]
set rerouted 0
dict for {name places} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $places} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr rerouted
}
puts "eco: $rerouted nets to route again"

# Route the changes and fill again
global_route -end_incremental
detailed_route -output_drc $::env(RESULTS_DIR)/5_4_eco${round}_drc.rpt -verbose 1
set fillers {}
foreach flavour {L R SL} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fillers ${name}_ASAP7_75t_$flavour }
}
filler_placement $fillers
global_connect
write_db $::env(ECO_OUT)
puts "eco: round $round wrote $::env(ECO_OUT), [llength $refused] pins refused"
