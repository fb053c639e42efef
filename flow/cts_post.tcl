# After the clock tree of ratid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(RATID_ROOT)/flow/flow_references.tcl

# Read the rising-edge clock arrival at a pin for one corner, midway between early and late
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Mean arrival over the register clock pins of a clock
proc register_arrival {clock corner} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[get_property [$pin instance] is_macro]} continue
    set arrival [clock_arrival $pin $corner]
    if {$arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  expr {$count ? $total / $count : 0.0}
}

# Find an instance's first signal pin of a direction
proc first_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if {$direction eq "input" && [$iterm isInputSignal]} { return $iterm }
    if {$direction eq "output" && [$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Collect the buffered tree below a net as {net depth inverted}
# Clock gates end the search, so no memory pin lands behind an enable.
proc buffer_tree {root} {
  set found [list [list $root 0 0]]
  set queue [list [list $root 0 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net depth inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|CKINV)} $master]} continue
      set output [first_pin $inst output]
      if {$output eq "" || [$output getNet] eq "NULL"} continue
      set next [list [$output getNet] [expr {$depth + 1}] [expr {$inverted ^ [string match *INV* $master]}]]
      lappend found $next
      lappend queue $next
    }
  }
  return $found
}

# Find the net at the top of a clock's tree
# The search climbs from a register through buffers, inverters and clock gates, and stops below the
# first other cell, which is the clock's scan mux.
proc tree_root {clock} {
  set block [ord::get_db_block]
  set pin [lindex [all_registers -clock $clock -clock_pins -edge_triggered] 0]
  set net [[$block findITerm [get_full_name $pin]] getNet]
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return $net }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} { return $net }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    set net [$input getNet]
  }
}

# Put a new buffer between a net and some of its loads
proc buffer_loads {net loads master_name name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Time against the built tree
# Nothing before the repair uses the port budgets, which count from the clock edge until the trees are
# balanced and the flow has chosen its reference pins (flow/flow_references.tcl).
set ::ratid_edge_budgets 1
read_sdc $::env(RATID_FUNC_SDC)
unset ::ratid_edge_budgets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hang the memories on the register tree
# Each memory gets a clock buffer beside its clock pins, fed from the tree net whose FF arrival puts
# the memory at the early edge of the core registers (the earliest fiftieth of them). That advance
# covers part of the memories' 50 ps hold at FF, and the memories add little to the skew, which the
# 80 ps target counts over registers and memories together. An advance of 40 ps on the mean took the
# spread to 113 ps at SS.
proc early_edge {clock corner} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[get_property [$pin instance] is_macro]} continue
    set arrival [clock_arrival $pin $corner]
    if {$arrival ne ""} { lappend arrivals $arrival }
  }
  set arrivals [lsort -real $arrivals]
  lindex $arrivals [expr {[llength $arrivals] / 50}]
}
set core_root [tree_root core_clk]
set target [early_edge core_clk fast]
set feeds {}
foreach item [buffer_tree $core_root] {
  lassign $item net depth inverted
  if {$inverted || $depth == 0} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set arrival [clock_arrival [get_pins [[$driver getInst] getName]/Y] fast]
  if {$arrival eq ""} continue
  lassign [$driver getAvgXY] -> x y
  lappend feeds [list $net $x $y $arrival]
}
if {![llength $feeds]} { error "cts: no buffered net in the core_clk tree" }

# Pick the feed by arrival, then by wire length at 0.2 ps/um
# A long branch on a net high in the tree would slow every register below it, so distance counts too.
proc pick_feed {feeds target pin_x pin_y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  foreach feed $feeds {
    lassign $feed net x y arrival
    set cost [expr {abs($arrival - $target) + 0.2 * (abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
    if {$best eq "" || $cost < [lindex $best 1]} { set best [list $net $cost $arrival] }
  }
  return $best
}

# Place a buffer just outside each memory, on the side of its pins
set buffers {}
set index 0
foreach inst_name [lsort -unique [lmap record $::macro_clock_pins { lindex $record 0 }]] {
  set inst [$block findInst $inst_name]
  set pins [lmap record [lsearch -all -inline -index 0 -exact $::macro_clock_pins $inst_name] {
    $inst findITerm [lindex $record 1]
  }]
  lassign [[lindex $pins 0] getAvgXY] -> pin_x pin_y
  set box [$inst getBBox]
  set buffer_x [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? [$box xMin] - 2 * $dbu : [$box xMax] + 2 * $dbu}]
  set feed [pick_feed $feeds [expr {$target - 20.0}] $pin_x $pin_y]
  set buffer [buffer_loads [lindex $feed 0] $pins BUFx8_ASAP7_75t_L memory_clock_$index $buffer_x $pin_y]
  lappend buffers [list $buffer [lindex $pins 0] $pin_x $pin_y [lindex $feed 2]]
  incr index
}
estimate_parasitics -placement

# Move each buffer to the feed that its own delay calls for
set target [early_edge core_clk fast]
foreach item $buffers {
  lassign $item buffer pin pin_x pin_y feed_arrival
  set delay [expr {[clock_arrival [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] fast] - $feed_arrival}]
  set feed [pick_feed $feeds [expr {$target - $delay}] $pin_x $pin_y]
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [lindex $feed 0]
}
puts "cts: [llength $::macro_clock_pins] memory clock pins hung on the register tree through $index buffers"
estimate_parasitics -placement

# Delay the cap_clk tree to the core_clk tree
# Every path between the two clocks is timed in a single cycle, so the trees must arrive together.
# Buffers go between the cap_clk scan mux and the root of its tree, one at a time, until the gap is
# under half a buffer.
set cap_root [tree_root cap_clk]
set delay_master BUFx4_ASAP7_75t_L
set step 0.0
for {set count 0} {$count < 12} {incr count} {
  set gap [expr {[register_arrival core_clk slow] - [register_arrival cap_clk slow]}]
  puts [format "cts: cap_clk arrives %.1f ps before core_clk at SS" $gap]
  if {$gap < 0.5 * max($step, 10.0)} break
  set driver ""
  foreach iterm [$cap_root getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  set loads [lmap iterm [$cap_root getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  lassign [[$driver getInst] getLocation] x y
  set buffer [buffer_loads $cap_root $loads $delay_master cap_clk_delay_$count $x $y]
  estimate_parasitics -placement
  set step [expr {$gap - ([register_arrival core_clk slow] - [register_arrival cap_clk slow])}]
}

# Keep each tree's registers and scan mux for shift, where scan_clk clocks them all
set trees {}
foreach clock {core_clk cap_clk ring_clk} {
  set pins [lmap pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    expr {[get_property [$pin instance] is_macro] ? [continue] : [get_full_name $pin]}
  }]
  set mux ""
  foreach iterm [[tree_root $clock] getITerms] {
    if {[$iterm isOutputSignal]} { set mux [$iterm getInst] }
  }
  dict set trees $clock [list $pins $mux]
}

# Report the memory clock advance at FF
set core_mean [register_arrival core_clk fast]
foreach record $::macro_clock_pins {
  lassign $record inst_name pin_name
  set arrival [clock_arrival [get_pins $inst_name/$pin_name] fast]
  puts [format "cts: %s/%s clocked %.1f ps ahead of the core registers at FF" $inst_name $pin_name \
    [expr {$core_mean - $arrival}]]
}
foreach clock {core_clk cap_clk ring_clk} {
  foreach corner {slow fast} {
    puts [format "cts: %s mean register arrival %.1f ps at %s" $clock [register_arrival $clock $corner] $corner]
  }
}

# Choose the functional reference pins on the balanced trees, at SS
proc slow_arrivals {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return [list $early $late] }
  return ""
}
set func_picks [flow_reference_pick {core_clk cap_clk ring_clk} slow_arrivals]
report_clock_skew

# Buffer the ports that meet logic
# Repair takes out buffers that it finds useless, port buffers among them, and the chains reach
# scan_out after the flow's own port buffers. Every data port gets a buffer here, kept by dont_touch.
proc port_buffer {bterm index} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] port_buffer_$index]
  set inner [odb::dbNet_create $block port_buffer_${index}_net]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  set core [$block getCoreArea]
  set pin [$bterm getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - 1000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells port_buffer_$index]
}

set index 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in {core_clk cap_clk ring_clk scan_clk}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal] && ![string match BUF* [$master getName]]} { set bare 1 }
    if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal] && ![string match BUF* [$master getName]]} { set bare 1 }
  }
  if {[$bterm getIoType] eq "OUTPUT" && [llength [$net getITerms]] > 1} { set bare 1 }
  # Keep a port's own buffer from the repair, which took core_rst_n's and left the port on logic
  if {!$bare} {
    foreach iterm [$net getITerms] { set_dont_touch [get_cells [[$iterm getInst] getName]] }
    continue
  }
  port_buffer $bterm $index
  incr index
}
global_connect
puts "cts: $index ports buffered"

# Time both modes at every corner
# The first mode read replaces the flow's, so shift comes first and takes over the flow's corners.
# func then gets scenes of its own with the same libraries, before its SDC is read, so that its port
# budgets find its own clock arrivals. Repair sees every scene of both modes, which gives shift its
# hold repair on the paths that only it times (ring_clk to core_clk through scan_clk).
set corner_libs {}
foreach lib [get_libs *] {
  set name [get_name $lib]
  set tags [lmap {tag corner} {_SS_ slow _TT_ typical _FF_ fast} { expr {[string match *${tag}* $name] ? $corner : [continue]} }]
  if {![llength $tags]} { set tags $::env(CORNERS) }
  foreach corner $tags { dict lappend corner_libs $corner $name }
}
set ::ratid_edge_budgets 1
read_sdc -mode shift $::env(RATID_SHIFT_SDC)
unset ::ratid_edge_budgets
set_propagated_clock [all_clocks]

# Drive scan_clk from a buffer at its pin
set scan_port [$block findBTerm scan_clk]
set scan_net [$scan_port getNet]
set pin_box [$scan_port getBBox]
set core [$block getCoreArea]
buffer_loads $scan_net [lmap iterm [$scan_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] \
  BUFx12_ASAP7_75t_L scan_clk_root [expr {max([$pin_box xMin], [$core xMin])}] [$pin_box yMin]
estimate_parasitics -placement

# Delay the early trees in shift at their scan mux inputs
# In shift every register is on scan_clk, so paths between the trees, ring_clk to core_clk among them,
# are timed in one cycle. The scan_clk wire reaches the three muxes at different times, so buffers go
# on the scan_clk input of each early mux until it is within half a buffer of the latest tree. These
# buffers lie outside the functional clock paths.
proc shift_arrival {pins} {
  set total 0.0
  set count 0
  foreach name $pins {
    set arrival [clock_arrival [get_pins $name] slow]
    if {$arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  expr {$count ? $total / $count : 0.0}
}
# Find the mux pins that scan_clk reaches
# Synthesis maps the mux to an OA222 gate with scan_clk on two of its pins, so both must be delayed.
proc scan_inputs {mux} {
  set found {}
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      if {[llength [$net getBTerms]]} { break }
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver $other }
      }
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { set net "NULL"; break }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net ne "NULL" && [[lindex [$net getBTerms] 0] getName] eq "scan_clk"} { lappend found $iterm }
  }
  if {![llength $found]} { error "cts: no scan_clk input on [$mux getName]" }
  set nets [lsort -unique [lmap iterm $found { [$iterm getNet] getName }]]
  if {[llength $nets] != 1} { error "cts: scan_clk reaches [$mux getName] on several nets: $nets" }
  return $found
}
set added 0
for {set round 0} {$round < 12} {incr round} {
  set means {}
  dict for {clock tree} $trees { dict set means $clock [shift_arrival [lindex $tree 0]] }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  puts "cts: shift mean arrivals at SS: [join [lmap {clock mean} $means { format {%s %.1f} $clock $mean }] {, }]"
  set early [lmap {clock mean} $means { expr {$latest - $mean > 12.0 ? $clock : [continue]} }]
  if {![llength $early]} break
  foreach clock $early {
    set mux [lindex [dict get $trees $clock] 1]
    set inputs [scan_inputs $mux]
    lassign [$mux getLocation] x y
    buffer_loads [[lindex $inputs 0] getNet] $inputs BUFx4_ASAP7_75t_L scan_delay_$added $x $y
    incr added
  }
  estimate_parasitics -placement
}
puts "cts: $added scan_clk delay buffers"

# Read both modes' constraints again on the flow's reference pins, so that the port budgets count from
# the balanced trees' mean arrival
set shift_picks [flow_reference_pick {scan_clk} slow_arrivals]
read_sdc [flow_constraints $::env(RATID_SHIFT_SDC) $shift_picks $::env(RESULTS_DIR)/flow_constraints/shift]
set_propagated_clock [all_clocks]
set_mode func
dict for {corner libs} $corner_libs {
  define_scene func_$corner -mode func -liberty $libs
}
read_sdc [flow_constraints $::env(RATID_FUNC_SDC) $func_picks $::env(RESULTS_DIR)/flow_constraints/func]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hold the spare flops as they are
# The tree builder has buffered their clock nets by now. Left free, the repair sized two spare flops for
# the long scan links between fill clusters (SDFHx1 to SDFHx2), and legalizing the wider cell moved one
# 12.3 um from its cluster's centre, against the plan's 8 um. Their scan links stay free, and take hold
# buffers or an inverter pair where the repair needs them; holding those nets too left hold misses that
# the repair could not mend.
set held 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_*_SDFHx1_* [$inst getName]]} { $inst setDoNotTouch 1; incr held }
}
puts "cts: $held spare flops held"

# Repair setup and hold in both modes
report_worst_slack -max
report_worst_slack -min
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# Keep the port buffers
# The repair after global routing takes buffers out, a port's own buffer too (res_ready lost its own in
# one run, which leaves the pin on logic). From here on each keeps the cell and size that it has now.
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk cap_clk ring_clk scan_clk}} continue
  set buffers {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|HB)} [$master getName]]} { lappend buffers [$iterm getInst] }
  }
  if {[llength $buffers] == 1 && [llength [$net getITerms]] == 1} {
    [lindex $buffers 0] setDoNotTouch 1
    incr kept
  }
}
puts "cts: $kept port buffers kept"

# Report each mode
foreach mode {func shift} {
  set_mode $mode
  puts "cts: mode $mode"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
set_mode func
