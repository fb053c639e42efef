# Scan chain stitch of ratid

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
set band_height 10.8

# Find the driver of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Find the root of a register's clock tree
# Buffers, inverters and clock gates are passed through. The first other cell, or a port, is the root,
# so each clock mux roots one tree.
proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]} { return [$inst getName] }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    set net [$input getNet]
  }
  return ""
}

# Net on an output pin, made if missing
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Name a tree by its functional clock port
# The root is the clock mux, whose inputs are scan_clk and the functional clock.
proc tree_clock {root} {
  set inst [[ord::get_db_block] findInst $root]
  if {$inst eq "NULL"} { return $root }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach bterm [[$iterm getNet] getBTerms] {
      if {[$bterm getName] ni {scan_clk scan_mode}} { return [$bterm getName] }
    }
  }
  return $root
}

# Collect scan flops with their tree and place
set flops {}
set tree_of {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set root [clock_root $inst]
  if {![dict exists $tree_of $root]} { dict set tree_of $root [tree_clock $root] }
  lappend flops [list $inst [dict get $tree_of $root] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
set roots [lsort -unique [lmap flop $flops { lindex $flop 1 }]]
puts "scan stitch: [llength $flops] scan flops on [llength $roots] clock trees: $roots"

# Mark synchronizer first stages
# A flop whose data comes, through buffers and inverters at most, from a register of a tree that is
# asynchronous to its own is a first stage. core_clk and cap_clk are one timing domain.
proc asynchronous {first second} {
  expr {$first ne $second && !($first in {core_clk cap_clk} && $second in {core_clk cap_clk})}
}
set first_stages {}
foreach flop $flops {
  lassign $flop inst root
  set data [[$inst findITerm D] getNet]
  while {$data ne "NULL"} {
    set driver [net_driver $data]
    if {$driver eq ""} break
    set source [$driver getInst]
    set source_master [[$source getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $source_master]} {
      set data [[$source findITerm A] getNet]
      continue
    }
    if {[regexp {^(SDFH|DFF)} $source_master]} {
      set source_root [clock_root $source]
      if {![dict exists $tree_of $source_root]} { dict set tree_of $source_root [tree_clock $source_root] }
      if {[asynchronous [dict get $tree_of $source_root] $root]} { dict set first_stages [$inst getName] 1 }
    }
    break
  }
}
puts "scan stitch: [dict size $first_stages] synchronizer first stages"

# Order each tree's flops along horizontal bands in alternating direction
# lsort is stable, so the band sort comes last and the position within a band is kept.
set by_tree {}
foreach root $roots {
  set keyed {}
  foreach flop [lsearch -all -inline -index 1 -exact $flops $root] {
    lassign $flop inst root x y
    set band [expr {int($y / $band_height)}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $flop]
  }
  dict set by_tree $root [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }]
}

# Split core and other trees over the chains
# Every chain starts and ends on the core_clk tree, whose clock times the scan ports in functional
# mode. Flops of the other trees fill the middle of the first chains.
set core_root core_clk
set core_flops [dict get $by_tree $core_root]
set other_flops {}
foreach root $roots {
  if {$root ne $core_root} { lappend other_flops {*}[dict get $by_tree $root] }
}
set total [llength $flops]
set lockups 0
set core_next 0
set other_next 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {($chain + 1) * $total / $chain_count - $chain * $total / $chain_count}]
  set others [expr {min([llength $other_flops] - $other_next, $length - 2)}]
  set head [expr {($length - $others) / 2}]
  set tail [expr {$length - $others - $head}]
  set members [concat \
    [lrange $core_flops $core_next [expr {$core_next + $head - 1}]] \
    [lrange $other_flops $other_next [expr {$other_next + $others - 1}]] \
    [lrange $core_flops [expr {$core_next + $head}] [expr {$core_next + $head + $tail - 1}]]]
  incr core_next [expr {$head + $tail}]
  incr other_next $others

  # End the chain on a core flop that is no synchronizer first stage and no spare
  set last [expr {[llength $members] - 1}]
  set core_places [concat [lreverse [lsearch -all -index 1 -exact $members $core_root]]]
  foreach k $core_places {
    set name [[lindex $members $k 0] getName]
    if {![dict exists $first_stages $name] && ![string match spare_* $name]} break
  }
  if {$k != $last} {
    set members [concat [lreplace $members $k $k] [list [lindex $members $k]]]
  }

  # Connect scan input port
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous_net [$scan_in getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous_net
  }
  set previous_root ""
  set previous_inst ""

  # Link flops, with a lockup latch where the tree changes
  foreach flop $members {
    lassign $flop inst root
    if {$previous_root ne "" && $root ne $previous_root} {
      regexp {_ASAP7_75t_(\w+)$} [[$previous_inst getMaster] getName] -> flavour
      set latch [odb::dbInst_create $block [$db findMaster "DLLx1_ASAP7_75t_$flavour"] "scan_lockup_${chain}_$lockups"]
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      set previous_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      [$latch findITerm Q] connect $previous_net
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      incr lockups
    }
    [$inst findITerm SI] connect $previous_net
    set previous_net [output_net [$inst findITerm QN] "[$inst getName]_scan_q"]
    set previous_root $root
    set previous_inst $inst
  }

  # Move scan output port from its tie to the chain's end
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    set tie [net_driver $old_net]
    if {$tie ne "" && [llength [$old_net getITerms]] == 1 && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $old_net
    }
  }
  $scan_out connect $previous_net
  puts "scan stitch: chain $chain has $length flops, $others off the core tree"
}

# Supply the lockup latches
global_connect
puts "scan stitch: $lockups lockup latches"
