# Functional ECO on the routed ratid
#
# Reads the plan of eco/cones.py and patches the routed database: the cones of the added and changed
# registers are built from the patched netlist's cells, the changed registers' data pins move to the
# new cones, the dead cells of the old cones are removed, the added registers become scan flops on the
# nearest leaf of their clock tree and join a scan chain beside a flop of that leaf. Every other cell
# is locked while the new cells are legalized, and only nets whose pins changed are routed again.
#
# Input: ECO_START (routed database), ECO_PLAN, ECO_OUT (database written), ECO_REPORT (folder of
# the cell lists).

set report_dir $::env(ECO_REPORT)
file mkdir $report_dir

proc stop {message} {
  puts "eco patch: FAIL $message"
  exit 1
}

read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Read the plan
set sources {}
set cells {}
set registers {}
set rewires {}
proc eco_source {net source} { dict set ::sources $net $source }
proc eco_cell {name master pins} { lappend ::cells [list $name $master $pins] }
proc eco_register {name master data output clock} { lappend ::registers [list $name $master $data $output $clock] }
proc eco_rewire {name data} { lappend ::rewires [list $name $data] }
source $::env(ECO_PLAN)
puts "eco patch: plan of [llength $cells] cells, [llength $registers] added and [llength $rewires] changed registers"

# Record each signal net's pins and their places
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set places {}
    foreach iterm [$net getITerms] {
      lappend places [[$iterm getInst] getName]/[[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation]
    }
    foreach bterm [$net getBTerms] { lappend places [$bterm getName] }
    dict set pins [$net getName] [lsort $places]
  }
  return $pins
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Registers keep the patched netlist's names, with brackets escaped as the database stores them
proc layout_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst [layout_name $name]]
  if {$inst eq "NULL"} { set inst [$block findInst $name] }
  return $inst
}

proc eco_name {kind name} {
  return "eco_${kind}_[regsub -all {[^A-Za-z0-9]} $name {}]"
}

remove_fillers
global_route -start_incremental
set before [net_pins]
set old_insts [$block getInsts]

# Make the added registers scan flops under their own names
set net_of {}
set added {}
set added_by_key {}
foreach entry $registers {
  lassign $entry name master data output clock
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> strength flavour]} { stop "no scan twin for $master of $name" }
  set scan_master [$db findMaster "SDFHx${strength}_ASAP7_75t_${flavour}"]
  if {$scan_master eq "NULL"} { stop "no master SDFHx${strength}_ASAP7_75t_${flavour}" }
  if {[find_inst $name] ne "NULL"} { stop "$name is already in the layout" }
  set inst [odb::dbInst_create $block $scan_master [layout_name $name]]
  set net [odb::dbNet_create $block [eco_name net $output]]
  [$inst findITerm QN] connect $net
  dict set net_of $output $net
  dict set added $name [list $inst $data $clock]
  dict set added_by_key [regsub {\$_\w+_$} $name {}] $inst
}

# Find the layout net of each source
proc source_net {source} {
  set block [ord::get_db_block]
  lassign $source kind name pin
  switch -- $kind {
    cell {
      set inst [find_inst $name]
      if {$inst eq "NULL"} { stop "source cell $name is not in the layout" }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} { stop "source pin $name/$pin is not in the layout" }
      return [output_net $iterm "${name}_$pin"]
    }
    port {
      # Take an input's own buffer, so that the port keeps one load
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} { stop "source port $name is not in the layout" }
      set net [$bterm getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      return $net
    }
    added {
      if {![dict exists $::added_by_key $name]} { stop "added register $name is not in the layout" }
      set inst [dict get $::added_by_key $name]
      return [[$inst findITerm $pin] getNet]
    }
  }
  stop "unknown source kind $kind"
}

dict for {net source} $sources {
  if {![dict exists $net_of $net]} { dict set net_of $net [source_net $source] }
}

# Build the cones
set new_cells {}
foreach entry $cells {
  lassign $entry name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { stop "no master $master_name" }
  set inst [odb::dbInst_create $block $master [eco_name cell $name]]
  if {$inst eq "NULL"} { stop "cell [eco_name cell $name] could not be made" }
  lappend new_cells $inst
  foreach {pin net} $pins {
    if {![dict exists $net_of $net]} { dict set net_of $net [odb::dbNet_create $block [eco_name net $net]] }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { stop "$master_name has no pin $pin" }
    if {[catch {$iterm connect [dict get $net_of $net]} message]} { stop "$name/$pin to net $net ([dict get $net_of $net]): $message" }
  }
}
dict for {name entry} $added {
  lassign $entry inst data clock
  if {![dict exists $net_of $data]} { stop "no net $data for the data pin of $name" }
  [$inst findITerm D] connect [dict get $net_of $data]
}

# Move the changed registers to their new cones
set old_data {}
foreach entry $rewires {
  lassign $entry name data
  set inst [find_inst $name]
  if {$inst eq "NULL"} { stop "changed register $name is not in the layout" }
  set iterm [$inst findITerm D]
  lappend old_data [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $net_of $data]
}

# Remove the cells that drive nothing any more
set removed {}
set destroyed {}
set work $old_data
while {[llength $work]} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  if {[dict exists $destroyed $net]} continue
  if {[llength [$net getBTerms]]} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads} continue
  set driver [net_driver $net]
  if {$driver eq ""} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF|DLL|ICG|fakeram|fakeregfile)} $master] || [$inst isDoNotTouch]} continue
  set outputs_loaded 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [$iterm getNet] eq $net} continue
    set other [$iterm getNet]
    foreach load [$other getITerms] { if {[$load isInputSignal]} { set outputs_loaded 1 } }
    if {[llength [$other getBTerms]]} { set outputs_loaded 1 }
  }
  if {$outputs_loaded} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  lappend removed "[$inst getName] $master"
  odb::dbInst_destroy $inst
  if {[llength [$net getITerms]] == 0} {
    dict set destroyed $net 1
    odb::dbNet_destroy $net
  }
  lappend work {*}[lsort -unique $inputs]
}
puts "eco patch: [llength $removed] dead cells removed"

# Keep the list of the start cells that remain
set fresh {}
foreach inst $new_cells { dict set fresh $inst 1 }
dict for {name entry} $added { dict set fresh [lindex $entry 0] 1 }
set old_insts [lmap inst [$block getInsts] { if {[dict exists $fresh $inst]} continue; set inst }]

# Put each new cell at the mean place of its placed neighbours, a few passes for cells in chains
proc neighbour_place {inst placed} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![dict exists $placed $neighbour]} continue
      lassign [dict get $placed $neighbour] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} { return "" }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set placed_start {}
foreach inst $old_insts { dict set placed_start $inst 1 }
set placed {}
foreach inst $old_insts {
  if {[$inst isPlaced]} {
    lassign [$inst getLocation] x y
    dict set placed $inst [list $x $y]
  }
}
set movable [concat $new_cells [lmap {name entry} $added { lindex $entry 0 }]]
for {set pass 0} {$pass < 8} {incr pass} {
  set places {}
  foreach inst $movable {
    set place [neighbour_place $inst $placed]
    if {$place ne ""} { dict set places $inst $place }
  }
  dict for {inst place} $places { dict set placed $inst $place }
}
foreach inst $movable {
  if {![dict exists $placed $inst]} { stop "no placed neighbour for [$inst getName]" }
  lassign [dict get $placed $inst] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Hang each added register on the nearest leaf of its clock tree
proc tree_leaves {net} {
  set leaves {}
  set work [list $net]
  set seen {}
  while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        dict set leaves $net 1
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend work $output }
      }
    }
  }
  return [dict keys $leaves]
}

proc leaf_distance {net x y} {
  set best 1e18
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK" || ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    set best [expr {min($best, abs($sink_x - $x) + abs($sink_y - $y))}]
  }
  return $best
}

set leaf_of {}
dict for {name entry} $added {
  lassign $entry inst data clock
  lassign $clock kind source pin
  if {$kind eq "cell"} {
    set root_inst [find_inst $source]
    if {$root_inst eq "NULL"} { stop "clock source $source of $name is not in the layout" }
    set root [[$root_inst findITerm $pin] getNet]
  } elseif {$kind eq "peer"} {
    # Climb from the peer's leaf through the tree's buffers to its root
    set peer [find_inst $source]
    if {$peer eq "NULL"} { stop "clock peer $source of $name is not in the layout" }
    set root [[$peer findITerm CLK] getNet]
    while 1 {
      set driver [net_driver $root]
      if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} break
      set root [[[$driver getInst] findITerm A] getNet]
    }
  } else {
    set root [source_net [list port $source]]
  }
  set leaves [tree_leaves $root]
  if {![llength $leaves]} { stop "no leaf with scan flops under the clock of $name" }
  lassign [$inst getLocation] x y
  set best ""
  foreach leaf $leaves {
    set distance [leaf_distance $leaf $x $y]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  [$inst findITerm CLK] connect $best
  dict set leaf_of $name $best
}

# Link the added registers into the chains
# Each goes after the nearest flop of its own leaf whose output reaches the next link of its chain
# directly, so the functional nets keep their loads and no lockup latch is needed.
proc scan_next {flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set master [[[$iterm getInst] getMaster] getName]
    if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
      return $iterm
    }
  }
  if {[llength [$net getBTerms]]} { return [lindex [$net getBTerms] 0] }
  return ""
}

set linked 0
dict for {name entry} $added {
  lassign $entry inst data clock
  set leaf [dict get $leaf_of $name]
  lassign [$inst getLocation] x y
  set best ""
  foreach iterm [$leaf getITerms] {
    set flop [$iterm getInst]
    if {$flop eq $inst || [[$iterm getMTerm] getName] ne "CLK" || ![string match SDFH* [[$flop getMaster] getName]]} continue
    if {[scan_next $flop] eq ""} continue
    lassign [$flop getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  if {$best eq ""} { stop "no chain link on the leaf of $name" }
  set next [scan_next $best]
  set chain_net [[$best findITerm QN] getNet]
  $next disconnect
  [$inst findITerm SI] connect $chain_net
  $next connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  incr linked
}
puts "eco patch: [dict size $added] registers on their clock leaves, $linked linked into chains"

# Repair the new logic alone, timed at the slow corner on estimated wires
# Every start cell and net is dont_touch meanwhile, so the repair can only size the new cells and
# buffer the new nets.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} { read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_211120.lib.gz }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
set ::clock_tree_built 1
set root_dir [pwd]
cd $::env(RATID_ROOT)
read_sdc constraints/ratid_func.sdc
cd $root_dir
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

set kept_touch {}
foreach inst $old_insts {
  if {[$inst isDoNotTouch]} { dict set kept_touch $inst 1 } else { $inst setDoNotTouch 1 }
}
set new_nets {}
foreach net [$block getNets] {
  if {[string match eco_net_* [$net getName]] || [$net isSpecial]} continue
  if {[$net isDoNotTouch]} { dict set kept_touch $net 1 } else { $net setDoNotTouch 1 }
}
estimate_parasitics -placement
repair_design -buffer_gain 0
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
report_worst_slack -max
foreach inst $old_insts {
  if {![dict exists $kept_touch $inst]} { $inst setDoNotTouch 0 }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch] && ![dict exists $kept_touch $net]} { $net setDoNotTouch 0 }
}

# Count every cell that is not a start cell as new
set movable [lmap inst [$block getInsts] { if {[dict exists $placed_start $inst]} continue; set inst }]

# Legalize the new cells alone
foreach inst $old_insts {
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst $old_insts {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
global_connect

# Drop the wires of every net whose pins changed or moved
set after [net_pins]
set rerouted {}
dict for {name places} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $places} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  lappend rerouted $name
}
puts "eco patch: [llength $rerouted] nets to route"

# Write the lists
set channel [open $report_dir/removed.txt w]
foreach line $removed { puts $channel $line }
close $channel
set channel [open $report_dir/added.txt w]
foreach inst $movable { puts $channel "[$inst getName] [[$inst getMaster] getName]" }
close $channel
set channel [open $report_dir/rerouted.txt w]
foreach name $rerouted { puts $channel $name }
close $channel

# Route the changes and fill again
global_route -end_incremental
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
set fillers {}
foreach flavour {L R SL} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fillers ${name}_ASAP7_75t_$flavour }
}
filler_placement $fillers
global_connect
write_db $::env(ECO_OUT)
puts "eco patch: wrote $::env(ECO_OUT)"
