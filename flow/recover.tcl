# Threshold-voltage recovery on the routed ratid, in the sign-off timer
#
# Moves cells outside the clock trees to a slower flavour of the same footprint where slack allows,
# one mode and corner a session. ECO_RECOVER_STEP choose runs in func at SS: cells are tried from the
# most setup slack down, RVT first and LVT next, and a change stays when every path through the cell
# keeps ECO_RECOVER_SETUP of setup slack. ECO_RECOVER_STEP verify runs in each of the six sessions on
# the layout with the chosen changes made, and lists every changed cell on a path under
# ECO_RECOVER_SETUP of setup slack (SS) or under ECO_RECOVER_HOLD of hold slack (every corner).
# The verify step reads a layout whose masters are already swapped, because cells swapped inside a
# session read up to 17 ps faster on some paths than the same cells in the layout.
#
# Input: ECO_DEF (routed DEF), ECO_MODE, ECO_CORNER, ECO_RECOVER_LIST (changes: cell, old and new
# master), ECO_RECOVER_OUT (the list written: the changes for choose, the refused cells for verify),
# ECO_RECOVER_SETUP and ECO_RECOVER_HOLD in ps.

set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set step $::env(ECO_RECOVER_STEP)
set setup_keep $::env(ECO_RECOVER_SETUP)
set hold_keep $::env(ECO_RECOVER_HOLD)

proc stop {message} {
  puts "recover: FAIL $message"
  exit 1
}

source $::env(RATID_ROOT)/flow/eco_session.tcl
if {[catch {eco_session $::env(ECO_DEF) $corner $mode [file rootname $::env(ECO_RECOVER_OUT)].spef} message]} { stop $message }
file delete [file rootname $::env(ECO_RECOVER_OUT)].spef

# Worst slack of the paths through a cell, or "" where no such path is timed
proc cell_slack {inst kind} {
  set worst ""
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] ni {input output}} continue
    set slack [get_property $pin slack_$kind]
    if {![string is double -strict $slack] || abs($slack) > 1e6} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Master of another flavour, or ""
proc flavour_of {master flavour} {
  if {![regsub {_ASAP7_75t_(R|L|SL)$} $master "_ASAP7_75t_$flavour" other]} { return "" }
  set cells [get_lib_cells -quiet */$other]
  if {![llength $cells]} { return "" }
  return [lindex $cells 0]
}

# Cells of the clock networks: every cell from which a clock pin of a register, a gate or a memory is
# reached through combinational cells alone
# OpenSTA gives clock pins a setup slack too, so a clock mux or a memory's clock buffer would pass the
# slack test, and a slower one moves the clock arrivals behind it.
proc clock_cells {} {
  set block [ord::get_db_block]
  set found {}
  set nets {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [[$iterm getMTerm] getName]
      if {([regexp {^(SDF|DFF|DLL|ICG)} [$master getName]] && $pin eq "CLK") || ([$master isBlock] && [regexp {clk} $pin])} {
        lappend nets [$iterm getNet]
      }
    }
  }
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(SDF|DFF|DLL)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} continue
      dict set found [$inst getName] 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend nets [$input getNet] }
      }
    }
  }
  return $found
}

if {$step eq "choose"} {
  if {$mode ne "func" || $corner ne "SS"} { stop "changes are chosen in func at SS, not $mode at $corner" }
  set clock_network [clock_cells]
  puts "recover: [dict size $clock_network] cells in the clock networks are left as they are"

  # Cells of the data paths in the faster flavours
  set candidates {}
  foreach inst [get_cells *] {
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    if {![regexp {_ASAP7_75t_(L|SL)$} $master]} continue
    if {[regexp {^(spare_|port_buffer_|clkbuf|clkload|scan_clk_root|scan_delay_)} $name]} continue
    if {[regexp {^(input|output)[0-9]+$} $name]} continue
    if {[dict exists $clock_network [string map {\\ {}} $name]] || [dict exists $clock_network $name]} continue
    if {[regexp {^(ICG|DECAP|FILLER|TAPCELL|TIE)} $master]} continue
    set slack [cell_slack $inst max]
    if {$slack eq "" || $slack < $setup_keep} continue
    lappend candidates [list $name $master $slack]
  }
  puts "recover: [llength $candidates] LVT and SLVT cells with $setup_keep ps of setup slack or more"

  # Change the cells in batches, from the most slack down
  # Each batch takes every untried candidate whose slack is still above the batch's floor. The cells of
  # one path share its slack, so they tend to fall into one batch together. After the batch is timed,
  # every other cell of those on paths under the bound goes back, twice, and then all that are still
  # on such paths. A cell that went back is not tried again in that flavour; SLVT cells that went back
  # try LVT in the last batch.
  set changed {}
  set tried {}
  set masters {}
  foreach candidate $candidates {
    lassign $candidate name master
    dict set masters $name $master
  }
  foreach {floor flavour} {120 R  60 R  30 R  $setup_keep R  $setup_keep L} {
    set floor [subst $floor]

    # Pick the batch on one timing of the layout, then change it at once
    set batch {}
    foreach name [dict keys $masters] {
      if {[dict exists $changed $name] || [dict exists $tried $name $flavour]} continue
      if {$flavour eq "L" && ![string match *_SL [dict get $masters $name]]} continue
      set slack [cell_slack [get_cells $name] max]
      if {$slack eq "" || $slack < $floor} continue
      if {[flavour_of [dict get $masters $name] $flavour] eq ""} continue
      lappend batch $name
    }
    foreach name $batch {
      dict set tried $name $flavour 1
      replace_cell [get_cells $name] [flavour_of [dict get $masters $name] $flavour]
    }

    # Send back cells of paths under the bound: every other one twice, then the rest
    set kept [lsort $batch]
    set back 0
    for {set pass 0} {$pass < 3} {incr pass} {
      set short {}
      foreach name $kept {
        set slack [cell_slack [get_cells $name] max]
        if {$slack ne "" && $slack < $setup_keep} { lappend short $name }
      }
      if {![llength $short]} break
      set undo [expr {$pass < 2 ? [lmap {first second} $short { set first }] : $short}]
      foreach name $undo {
        replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $masters $name]] 0]
      }
      set gone {}
      foreach name $undo { dict set gone $name 1 }
      set kept [lmap name $kept { expr {[dict exists $gone $name] ? [continue] : $name} }]
      incr back [llength $undo]
    }
    foreach name $kept { dict set changed $name [get_name [flavour_of [dict get $masters $name] $flavour]] }
    puts "recover: floor $floor ps, flavour $flavour: [llength $batch] tried, $back back, [dict size $changed] changed in all"
  }
  set changes {}
  dict for {name now} $changed { lappend changes [list $name [dict get $masters $name] $now] }
  set channel [open $::env(ECO_RECOVER_OUT) w]
  foreach change $changes { puts $channel [join $change \t] }
  close $channel
  set worst [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts "recover: $mode $corner [llength $changes] cells changed after [dict size $tried] tried, worst setup $worst ps"
} elseif {$step eq "verify"} {

  # Apply the chosen changes
  set changes {}
  set channel [open $::env(ECO_RECOVER_LIST)]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 3} { stop "unread line in $::env(ECO_RECOVER_LIST): $line" }
    lassign $fields name old new
    set inst [get_cells -quiet $name]
    if {$inst eq ""} { stop "$name is not in the layout" }
    set now [get_property $inst ref_name]
    if {$now eq $old} {
      set cells [get_lib_cells -quiet */$new]
      if {![llength $cells]} { stop "no Liberty cell $new" }
      replace_cell $inst [lindex $cells 0]
    } elseif {$now ne $new} {
      stop "$name is $now, neither $old nor $new"
    }
    lappend changes $name
  }
  close $channel

  # Changed cells on paths under the bounds
  set refused {}
  set worst_setup ""
  set worst_hold ""
  foreach name $changes {
    set inst [get_cells $name]
    set hold [cell_slack $inst min]
    if {$hold ne ""} {
      if {$worst_hold eq "" || $hold < $worst_hold} { set worst_hold $hold }
      if {$hold < $hold_keep} { lappend refused [list $name hold [format %.2f $hold]] ; continue }
    }
    if {$corner eq "SS"} {
      set setup [cell_slack $inst max]
      if {$setup ne ""} {
        if {$worst_setup eq "" || $setup < $worst_setup} { set worst_setup $setup }
        if {$setup < $setup_keep} { lappend refused [list $name setup [format %.2f $setup]] }
      }
    }
  }
  set channel [open $::env(ECO_RECOVER_OUT) w]
  foreach cell $refused { puts $channel [join $cell \t] }
  close $channel
  puts "recover: $mode $corner [llength $changes] changed cells, [llength $refused] refused, worst setup through them\
    [expr {$worst_setup eq "" ? "none" : [format %.2f $worst_setup]}] ps, worst hold through them\
    [expr {$worst_hold eq "" ? "none" : [format %.2f $worst_hold]}] ps"
} else {
  stop "unknown step $step"
}
