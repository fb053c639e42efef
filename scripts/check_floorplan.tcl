# Floorplan and scan check of ratid
#
# Seen to fail: on a copy of the placed DEF with u_capture_bank0 turned to R90 it printed
# "orientation FAILED: u_capture_bank0 is R90", "macros FAILED: u_capture_bank0 overlaps
# u_capture_bank1" and "halos FAILED", and exited with 1. On the derivative's placed DEF with 3.0's memory
# list in CHECK_MEMORIES it printed "memories FAILED: 0 fakeram_256x64, 8 expected, fakeram_256x128 is
# placed but not listed" and exited with 1. With RATID_VARIANT=rect it failed 3.0's placed DEF on the
# outline, the utilization, the macro places and the pin sides.

set platform $::env(FLOW_HOME)/platforms/asap7
set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "build/ratid/placed.def"}]
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/ratid_func.sdc"}]
set failures {}

proc check {name ok detail} {
  upvar #0 failures failures
  if {$ok} {
    puts "floorplan-check: $name ok ($detail)"
  } else {
    puts "floorplan-check: $name FAILED: $detail"
    lappend failures $name
  }
}

# Read views, layout and constraints
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_128x64.lef
foreach flavour {LVT RVT SLVT} {
  foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz \
                 OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_def $def
puts "floorplan-check: $def with $sdc"

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $dbu}]
set die_height [expr {[$die yMax] / $dbu}]

# Constraints: nothing unmatched, nothing unconstrained
# In shift mode the gates' SE is held at 0 first, since OpenSTA passes no clock edge through a gate
# whose SE is held at 1, and the registers behind the gates, with every path that starts there, would
# read as unclocked although they shift on scan_clk.
if {[string match *shift* $sdc]} {
  source flow/open_gates.tcl
  puts "floorplan-check: SE held at 0 on [open_clock_gates] clock gates"
}
with_output_to_variable sdc_messages [list read_sdc $sdc]
set unmatched [regexp -all -inline -line {^.*(not found|matches nothing|no match|rror).*$} $sdc_messages]
check constraints-match [expr {![llength $unmatched] && [llength [all_clocks]]}] \
  [expr {[llength $unmatched] ? [join $unmatched "; "] : "[llength [all_clocks]] clocks, every name matched"}]
with_output_to_variable setup_messages {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}

# Tell whether a register's clock comes through a clock gate
proc behind_clock_gate {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} { return 0 }
  set net [$clock getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { return 0 }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} { return 1 }
    if {![regexp {^(BUF|INV|HB)} $master]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Drop registers behind clock gates whose test enable is held at 1
# OpenSTA passes no clock edge through such a gate, so in shift mode their endpoints read as
# unconstrained although sign-off times them.
set block [ord::get_db_block]
set left {}
set behind_gates 0
foreach line [split $setup_messages "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    if {[string trim $line] eq "" || [string match "Warning: There * unconstrained endpoint*" $line]} continue
    # The gates' SE held at 0 against scan_en's 1, as set above
    if {[regexp {STA-1521\] propagated logic value 1 differs from constraint value of 0 on pin \S+/SE\.$} $line]} continue
    lappend left $line
    continue
  }
  set net "NULL"
  set registers {}
  set port [$block findBTerm $name]
  if {$port ne "NULL"} {
    set net [$port getNet]
  } else {
    set split [string last / $name]
    set inst_name [string range $name 0 [expr {$split - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\[ \\\[ \] \\\]} $inst_name]] }
    if {$inst ne "NULL"} {
      lappend registers $inst
      set net [[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet]
    }
  }
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { lappend registers [$iterm getInst] } }
  }
  # An output's own buffer, repair buffers and the inverter after a register's QN stand between the
  # port and its register
  for {set index 0} {$index < [llength $registers] && $index < 16} {incr index} {
    set driver [lindex $registers $index]
    if {![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} continue
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL"} continue
    foreach iterm [$input getITerms] { if {[$iterm isOutputSignal]} { lappend registers [$iterm getInst] } }
  }
  if {[llength [lmap register $registers { if {[behind_clock_gate $register]} { set register } else continue }]]} {
    incr behind_gates
    continue
  }
  lappend left $line
}
check constrained [expr {![llength $left]}] [expr {[llength $left] ? [join [lrange $left 0 9] "; "] : "check_setup clean but for $behind_gates endpoints behind open clock gates"}]

# Outline shape of the variant
# The rectangular derivative is told by RATID_VARIANT alone, so that an L read as the rectangle, or the
# rectangle read as an L, fails on its outline.
set rectangle [expr {[info exists ::env(RATID_VARIANT)] && $::env(RATID_VARIANT) eq "rect"}]
proc within_keep_out {box keep_out} {
  lassign $keep_out x1 y1 x2 y2
  expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}
}
proc overlaps {box notch} {
  expr {[$box xMax] > [$notch xMin] && [$box xMin] < [$notch xMax] && [$box yMax] > [$notch yMin] && [$box yMin] < [$notch yMax]}
}

# Notch from its placement blockage
set notch ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} { set notch $box }
}
if {$rectangle} {
  puts "floorplan-check: rectangular outline (RATID_VARIANT=rect)"

  # Check the rectangle: no notch, twice as wide as tall, area within the slot
  set aspect [expr {$die_width / $die_height}]
  set die_area [expr {$die_width * $die_height}]
  set outline_problems {}
  if {$notch ne ""} {
    lappend outline_problems [format "notch blockage from (%.3f, %.3f) at the upper right corner" [expr {[$notch xMin] / $dbu}] [expr {[$notch yMin] / $dbu}]]
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      lappend outline_problems [format "%s obstruction from (%.3f, %.3f) at the upper right corner" [[$box getTechLayer] getName] \
        [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]]
    }
  }
  if {abs($aspect / 2.0 - 1.0) > 0.01} { lappend outline_problems "aspect more than 1% off 2:1" }
  if {$die_area > 25466.0} { lappend outline_problems "area over the limit" }
  check outline [expr {![llength $outline_problems]}] [format "die %.3f x %.3f um (%.4f:1), %.1f um2 of at most 25466.0 um2, %s" \
    $die_width $die_height $aspect $die_area [expr {[llength $outline_problems] ? [join $outline_problems ", "] : "no notch blockage"}]]
} else {
  check notch-blockage [expr {$notch ne ""}] "placement blockage at the upper right corner"
  if {$notch eq ""} { puts "floorplan-check: cannot go on without the notch"; exit 1 }
  set notch_x [expr {[$notch xMin] / $dbu}]
  set notch_y [expr {[$notch yMin] / $dbu}]

  # Outline shape
  set aspect [expr {$die_width / $die_height}]
  set notch_width_share [expr {($die_width - $notch_x) / $die_width}]
  set notch_height_share [expr {($die_height - $notch_y) / $die_height}]
  check outline [expr {abs($aspect - 1.5) < 0.01 && abs($notch_width_share - 0.40) < 0.01 && abs($notch_height_share - 0.45) < 0.01}] \
    [format "die %.3f x %.3f um (%.3f:1), notch %.1f%% x %.1f%%" $die_width $die_height $aspect \
      [expr {100 * $notch_width_share}] [expr {100 * $notch_height_share}]]

  # Notch free of rows, cells, wires and grid, and blocked on M1 to M7
  set intruders {}
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $notch]} { lappend intruders "row [$row getName]" }
  }
  foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $notch]} { lappend intruders "cell [$inst getName]" }
  }
  foreach net [$block getNets] {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[overlaps $box $notch]} { lappend intruders "[[$box getTechLayer] getName] of [$net getName]" }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set box [$wire getBBox]
      if {$box ne "NULL" && [overlaps $box $notch]} { lappend intruders "wire of [$net getName]" }
    }
  }
  check notch-empty [expr {![llength $intruders]}] [expr {[llength $intruders] ? [join [lrange $intruders 0 9] ", "] : "no row, cell, wire or grid"}]
  # The routing obstructions may start up to 0.2 um inside the notch, which
  # keeps the end-of-line spacing to the capture pins on its edges.
  set inset [expr {round(0.2 * $dbu)}]
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= [$notch xMin] + $inset && [$box yMin] <= [$notch yMin] + $inset && [$box xMax] >= [$notch xMax] && [$box yMax] >= [$notch yMax]} {
      lappend blocked [[$box getTechLayer] getName]
    }
  }
  set unblocked {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7} { if {$layer ni $blocked} { lappend unblocked $layer } }
  check notch-blockages [expr {![llength $unblocked]}] [expr {[llength $unblocked] ? "no blockage on $unblocked" : "M1 to M7 blocked"}]
}

# Utilization over the L or the rectangle at the start
# Scan flops count at their plain twin's area and the flow's taps, port buffers, lockup latches and
# spares are left out, so this is the netlist that sized the outline.
set core [$block getCoreArea]
set margin [expr {([$core xMin] - [$die xMin]) / $dbu}]
if {$rectangle} {
  set core_l_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
  set outline_name "core"
} else {
  set core_l_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin) - ($die_width - $margin - ($notch_x - $margin)) * ($die_height - $margin - ($notch_y - $margin))}]
  set outline_name "L"
}
set db [ord::get_db]
set start_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  set placed_area [expr {$placed_area + $area}]
  set name [$master getName]
  if {[string match TAPCELL* $name] || [string match DLL* $name] || [regexp {^(input|output)\d+$} [$inst getName]]} continue
  if {[string match spare_* [$inst getName]]} continue
  if {[regexp {^SDFHx(\d)_ASAP7_75t_(\w+)$} $name -> strength flavour]} {
    set plain [$db findMaster "DFFHQNx${strength}_ASAP7_75t_$flavour"]
    if {$plain ne "NULL"} { set area [expr {[$plain getWidth] * [$plain getHeight] / $dbu / $dbu}] }
  }
  set start_area [expr {$start_area + $area}]
}
set start_utilization [expr {100 * $start_area / $core_l_area}]
check utilization [expr {$start_utilization > 51.5 && $start_utilization <= 54.5}] \
  [format "%.1f%% at the start, %.1f%% as placed, over %.0f um2 of %s" $start_utilization [expr {100 * $placed_area / $core_l_area}] $core_l_area $outline_name]

# Macros: orientation, grid, die, overlap and halo
set halo [expr {round(1.08 * $dbu)}]
set manufacturing_grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
set problems {}
set orientation_problems {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY MX R180}} { lappend orientation_problems "$name is $orient" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "$name is [$inst getPlacementStatus]" }
  lassign [$inst getLocation] x y
  if {$x % $manufacturing_grid || $y % $manufacturing_grid} { lappend problems "$name off the manufacturing grid" }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name outside the core"
  }
  if {$notch ne "" && [overlaps $box $notch]} { lappend problems "$name in the notch" }
}
# Memories by master, against the block's list
set memory_problems {}
foreach {master expected} $::env(CHECK_MEMORIES) {
  set found [llength [lsearch -all [lmap inst $macros { [$inst getMaster] getName }] $master]]
  if {$found != $expected} { lappend memory_problems "$found $master, $expected expected" }
}
foreach master [lsort -unique [lmap inst $macros { [$inst getMaster] getName }]] {
  if {![dict exists $::env(CHECK_MEMORIES) $master]} { lappend memory_problems "$master is placed but not listed" }
}
check memories [expr {![llength $memory_problems]}] [expr {[llength $memory_problems] ? [join $memory_problems ", "] : "[join $::env(CHECK_MEMORIES) { }] as listed"}]
check orientation [expr {![llength $orientation_problems]}] [expr {[llength $orientation_problems] ? [join $orientation_problems ", "] : "[llength $macros] macros in R0, MY, MX or R180"}]
foreach first $macros {
  foreach second $macros {
    if {[$first getName] < [$second getName] && [overlaps [$first getBBox] [$second getBBox]]} {
      lappend problems "[$first getName] overlaps [$second getName]"
    }
  }
}
check macros [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 9] ", "] : "fixed, on grid, inside the core, apart"}]

# Macro places of the rectangle
# Capture banks stand in one row under the top edge, set A (banks 0 to 3 in name order) against the
# left edge and set B against the right, and bin memories in one row on the bottom edge from the left
# corner, each group in facing pairs, MY on the left and R0 on the right. Rows lie on a 2.16 um grid,
# so the top row may sit up to one grid step below the core's top.
proc um {value} {
  upvar #0 dbu dbu
  format %.3f [expr {$value / $dbu}]
}
proc row_problems {group insts} {
  set counts {}
  foreach inst $insts { dict incr counts [[$inst getBBox] yMin] }
  set row_y [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  set problems {}
  foreach inst $insts {
    set y [[$inst getBBox] yMin]
    if {$y != $row_y} { lappend problems "[$inst getName] at y [um $y], off the $group row at [um $row_y]" }
  }
  list $row_y $problems
}
proc pair_problems {insts} {
  set problems {}
  set index 0
  foreach inst [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $insts] {
    set want [expr {$index % 2 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $want} { lappend problems "[$inst getName] is [$inst getOrient], $want expected" }
    incr index
  }
  return $problems
}
if {$rectangle} {
  set row_pitch [[[lindex [$block getRows] 0] getSite] getHeight]
  set y_grid [expr {round(2.16 * $dbu)}]
  set x_grid [expr {round(0.054 * $dbu)}]
  set track_grid [expr {round(0.432 * $dbu)}]
  set banks {}
  set bins {}
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    if {[string match fakeram_* $master]} { lappend banks [list [$inst getName] $inst] }
    if {[string match fakeregfile_* $master]} { lappend bins $inst }
  }
  set banks [lmap entry [lsort -dictionary -index 0 $banks] { lindex $entry 1 }]
  set place_problems {}
  if {[llength $banks] < 4 || [llength $banks] % 4 || [llength $bins] < 2 || [llength $bins] % 2} {
    lappend place_problems "[llength $banks] capture banks and [llength $bins] bin memories, not whole pairs"
  } else {
    # Capture row under the top edge
    lassign [row_problems capture $banks] bank_y problems
    lappend place_problems {*}$problems
    set bank_top [expr {$bank_y + [[[lindex $banks 0] getMaster] getHeight] + $halo}]
    set top_gap [expr {[$core yMax] - $bank_top}]
    if {$top_gap < 0 || ($top_gap > $row_pitch && ($top_gap >= $y_grid || $bank_y % $y_grid))} {
      lappend place_problems "capture row top with halo at [um $bank_top], [um $top_gap] um under the core top"
    }

    # Sets against the left and right edges, apart in name order
    set half [expr {[llength $banks] / 2}]
    set set_a [lrange $banks 0 $half-1]
    set set_b [lrange $banks $half end]
    set a_left [tcl::mathfunc::min {*}[lmap inst $set_a { [$inst getBBox] xMin }]]
    set a_right [tcl::mathfunc::max {*}[lmap inst $set_a { [$inst getBBox] xMax }]]
    set b_left [tcl::mathfunc::min {*}[lmap inst $set_b { [$inst getBBox] xMin }]]
    set b_right [tcl::mathfunc::max {*}[lmap inst $set_b { [$inst getBBox] xMax }]]
    if {$a_left - $halo != [$core xMin]} { lappend place_problems "set A starts at x [um $a_left], not at the core edge and halo" }
    set right_gap [expr {[$core xMax] - $halo - $b_right}]
    if {$right_gap < 0 || $right_gap >= $x_grid} { lappend place_problems "set B ends at x [um $b_right], [um $right_gap] um off the core edge and halo" }
    if {$a_right >= $b_left} { lappend place_problems "sets A and B are not apart in name order" }
    set corridor [expr {$b_left - $a_right - 2 * $halo}]
    lappend place_problems {*}[pair_problems $set_a] {*}[pair_problems $set_b]

    # Bin row on the bottom edge from the left corner
    lassign [row_problems bin $bins] bin_y problems
    lappend place_problems {*}$problems
    set bottom_gap [expr {$bin_y - $halo - [$core yMin]}]
    if {$bottom_gap < 0 || $bottom_gap >= $y_grid} { lappend place_problems "bin row at y [um $bin_y], [um $bottom_gap] um over the core bottom and halo" }
    set bin_left [tcl::mathfunc::min {*}[lmap inst $bins { [$inst getBBox] xMin }]]
    set left_gap [expr {$bin_left - $halo - [$core xMin]}]
    if {$left_gap < 0 || $left_gap >= $track_grid} { lappend place_problems "bin row starts at x [um $bin_left], [um $left_gap] um off the left corner" }
    lappend place_problems {*}[pair_problems $bins]
  }
  check macro-places [expr {![llength $place_problems]}] [expr {[llength $place_problems] ? [join [lrange $place_problems 0 9] ", "] : \
    "[llength $banks] capture banks at y [um $bank_y] with the top [um $top_gap] um under the core, corridor [um $corridor] um, [llength $bins] bin memories at y [um $bin_y], facing pairs"}]
}

# Keep-out around each macro: no row within the halo
# Global placement is not legal yet, so cells that still lie on a macro are only counted. The rows
# decide where legalization puts them.
set intruders {}
set on_macros 0
foreach macro $macros {
  set box [$macro getBBox]
  set keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  foreach row [$block getRows] {
    if {[within_keep_out [$row getBBox] $keep_out]} { lappend intruders "row [$row getName] at [$macro getName]" }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} { incr on_macros }
  }
}
check halos [expr {![llength $intruders]}] [expr {[llength $intruders] ? [join [lrange $intruders 0 9] ", "] : "no row within 1.08 um of a macro, $on_macros unlegalized cells on macros"}]

# Pin sides
# Capture pins and their clocks lie on the notch's inner edges, or on the top edge of the rectangle,
# result and ring pins on the bottom edge, resets and test pins on the left edge.
set wrong {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set layers {}
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] { lappend layers [[$shape getTechLayer] getName] }
  }
  if {[regexp {^(cap_|core_clk$|cap_clk$)} $name] && ![string match *rst* $name] && $rectangle} {
    set side [expr {[$box yMax] == [$die yMax] ? "ok" : "off the top edge"}]
  } elseif {[regexp {^(cap_|core_clk$|cap_clk$)} $name] && ![string match *rst* $name]} {
    set side [expr {([$box xMax] == [$notch xMin] && [$box yMin] >= [$notch yMin]) || ([$box yMax] == [$notch yMin] && [$box xMin] >= [$notch xMin]) ? "ok" : "off the notch edges"}]
  } elseif {[regexp {^(res_|ring_)} $name] && $name ne "ring_rst_n"} {
    set side [expr {[$box yMin] == [$die yMin] ? "ok" : "off the bottom edge"}]
  } else {
    set side [expr {[$box xMin] == [$die xMin] ? "ok" : "off the left edge"}]
  }
  if {$side ne "ok"} { lappend wrong "$name $side" }
  foreach layer [lsort -unique $layers] {
    if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > 7} { lappend wrong "$name on $layer" }
  }
  incr counted
}
check pin-sides [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join [lrange $wrong 0 9] ", "] : "$counted signal pins on their edges, on M7 or below"}]

# Routing layers of the flow
set config [read [open flow/config.mk]]
set top_layer ""
regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $config -> top_layer
check routing-layers [expr {$top_layer eq "M7"}] "flow routes signals up to $top_layer"

# Supplies: every cell on VDD and VSS, grid present, pins on M8
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set want [expr {[$iterm getSigType] eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} { lappend loose "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![llength [$net getSWires]]} { lappend loose "$name has no grid"; continue }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] { lappend pin_layers [[$shape getTechLayer] getName] }
    }
  }
  set pin_layers [lsort -unique $pin_layers]
  if {$pin_layers ne "M8"} { lappend loose "$name pins on $pin_layers" }
}
check supplies [expr {![llength $loose]}] [expr {[llength $loose] ? [join [lrange $loose 0 9] ", "] : "every supply pin connected, pins on M8"}]

# Scan: no plain flop left, 16 chains from scan_in to scan_out through every scan flop
set plain {}
set scan_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} { incr scan_flops }
  if {[regexp {^DFFHQN} $name]} { lappend plain [$inst getName] }
}
check scan-flops [expr {$scan_flops > 0 && ![llength $plain]}] "$scan_flops scan flops, [llength $plain] plain flops"
set visited 0
set broken {}
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set reached 0
  while {$net ne "NULL" && $length <= $scan_flops + 16} {
    if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] "scan_out\[$chain\]"] >= 0} { set reached 1; break }
    # The port's own buffer stands between the chain's last flop and scan_out
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "A" && [string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [lsearch -exact [lmap bterm [$output getBTerms] { $bterm getName }] "scan_out\[$chain\]"] >= 0} { set reached 1 }
      }
    }
    if {$reached} break
    set next ""
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set cell [[[$iterm getInst] getMaster] getName]
      if {($pin eq "SI" && [string match SDFH* $cell]) || ($pin eq "D" && [string match DLL* $cell])} { set next $iterm; break }
    }
    if {$next eq ""} break
    set inst [$next getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr length
      set net [[$inst findITerm QN] getNet]
    } else {
      set net [[$inst findITerm Q] getNet]
    }
  }
  if {!$reached} { lappend broken $chain }
  lappend lengths $length
  incr visited $length
}
check scan-chains [expr {![llength $broken] && $visited == $scan_flops}] \
  "chains of [lsort -integer -unique $lengths] flops cover $visited of $scan_flops, broken: [expr {[llength $broken] ? $broken : "none"}]"

# Spare cells against their plan
source scripts/spare_checks.tcl
spare_checks

# Verdict
if {[llength $failures]} {
  puts "floorplan-check: FAILED [llength $failures]: $failures"
  exit 1
}
puts "floorplan-check: all passed"
