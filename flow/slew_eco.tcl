# Routed-layout slew ECO of ratid
#
# Gives the driver of each pin that flow/slew_check.tcl lists the next drive strength of its own
# function and flavour. Only the resized cells move; the nets whose pins move lose their wires and are
# routed again. Registers, clock cells, spares, hold buffers and dont_touch cells keep their masters and
# are reported: a hold buffer made stronger would lose the delay that it is there for.
#
# Input: ECO_IN (routed database), ECO_OUT (database written), ECO_SLEW_LIST (the table of slew_check).

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
proc stop {message} {
  puts "slew_eco: FAIL $message"
  exit 1
}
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
set db [ord::get_db]

# Drivers to resize
set drivers {}
set channel [open $::env(ECO_SLEW_LIST)]
foreach line [split [read $channel] \n] {
  if {$line eq ""} continue
  lassign [split $line \t] kind pin slew slack driver
  if {$kind ne "slew"} { stop "unread line '$line'" }
  dict lappend drivers $driver $pin
}
close $channel

# Record each signal net's pins and their places
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set places {}
    foreach iterm [$net getITerms] {
      lappend places [[$iterm getInst] getName]/[[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation] [[$iterm getInst] getOrient]
    }
    dict set pins [$net getName] [lsort $places]
  }
  return $pins
}

remove_fillers
global_route -start_incremental
set before [net_pins]
set old_insts [$block getInsts]
set resized {}
set kept {}
dict for {name pins} $drivers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { stop "driver $name is not in the layout" }
  set master [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || [string match spare_* $name] || [regexp {^(hold[0-9]+|eco[0-9]+_hold_[0-9]+)$} $name] \
      || [regexp {^(SDF|DFF|ICG|DLL)} $master] \
      || ![regexp {^([A-Z0-9a-z]+?x)([0-9]+)(_ASAP7_75t_(?:R|L|SL))$} $master -> stem size suffix]} {
    lappend kept "$name ($master)"
    continue
  }
  set bigger ""
  foreach next {2 3 4 5 6 8 10 12 16} {
    if {$next <= $size} continue
    set candidate [$db findMaster ${stem}${next}${suffix}]
    if {$candidate ne "NULL"} { set bigger $candidate; break }
  }
  if {$bigger eq ""} { lappend kept "$name ($master, no larger size)"; continue }
  $inst swapMaster $bigger
  lappend resized "$name $master -> [$bigger getName]"
}
foreach line $resized { puts "slew_eco: $line" }
foreach line $kept { puts "slew_eco: kept $line" }

# Legalize the resized cells alone
set moved {}
foreach line $resized { lappend moved [$block findInst [lindex $line 0]] }
foreach inst $old_insts {
  if {[lsearch -exact $moved $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst $old_insts {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# Drop the wires of every net whose pins changed or moved, and route them again
set after [net_pins]
set rerouted 0
dict for {name places} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $places} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr rerouted
}
puts "slew_eco: [llength $resized] drivers resized, [llength $kept] kept, $rerouted nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(RESULTS_DIR)/5_4_slew_drc.rpt -verbose 1
set fillers {}
foreach flavour {L R SL} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fillers ${name}_ASAP7_75t_$flavour }
}
filler_placement $fillers
global_connect
write_db $::env(ECO_OUT)
puts "slew_eco: wrote $::env(ECO_OUT)"
