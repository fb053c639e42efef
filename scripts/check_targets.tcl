# Layout targets of ratid
# Seen to fail on the placed DEF with every second RVT cell made SLVT (SLVT share 40.9% against 28%).

set platform $::env(FLOW_HOME)/platforms/asap7
set results [expr {[info exists ::env(TARGETS_RESULTS)] ? $::env(TARGETS_RESULTS) : "build/ratid/results/asap7/ratid/base"}]
set def [expr {[info exists ::env(TARGETS_DEF)] ? $::env(TARGETS_DEF) : "$results/6_final.def"}]
set sdc [expr {[info exists ::env(TARGETS_SDC)] ? $::env(TARGETS_SDC) : "constraints/ratid_func.sdc"}]
set synth_netlist [expr {[info exists ::env(TARGETS_SYNTH)] ? $::env(TARGETS_SYNTH) : "build/ratid/synth/ratid.v"}]
set out_dir [expr {[info exists ::env(TARGETS_OUT)] ? $::env(TARGETS_OUT) : "build/ratid/targets"}]
set spef_dir [expr {[info exists ::env(TARGETS_SPEF_DIR)] ? $::env(TARGETS_SPEF_DIR) : ""}]
set corner [expr {[info exists ::env(TARGETS_CORNER)] ? $::env(TARGETS_CORNER) : ""}]
set domains {core_clk cap_clk ring_clk}
set corners {SS TT FF}

set slvt_limit 28.0
set skew_limit 80.0
set insertion_limit 350.0
set hold_limit 10.0

# Goals of release 3.0 (doc/plan.rst): hold buffers at most 3.0% of the cell area, and at most the
# plan's SLVT share of 10%, against 11.7% on 2.1's RTL at the faster grade
set hold_goal 3.0
set slvt_goal 10.0

proc stop {message} {
  puts "targets: FAIL $message"
  exit 1
}

foreach path [list $def $sdc] {
  if {![file exists $path]} { stop "missing $path" }
}
file mkdir $out_dir

# Read the cell views and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_128x64.lef

# Clock tree of one corner
# Each corner runs in a session of its own, because a session with several corners loaded mixes
# their latencies on generated and divided clocks.
if {$corner ne ""} {
  foreach flavour {LVT RVT SLVT} {
    foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour $corner]
    }
  }
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
  read_def $def
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # Drop the derates
  # The late derate would add up to 5% of the insertion delay to the spread, which the tree itself does
  # not have.
  foreach early_late {-early -late} {
    set_timing_derate $early_late 1.0 -cell_delay
    set_timing_derate $early_late 1.0 -net_delay
  }

  # Read or estimate parasitics
  set block [ord::get_db_block]
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
  }
  if {$spef_dir ne ""} {
    set spef $spef_dir/$corner.spef
    if {![file exists $spef]} { stop "$corner: missing $spef" }
    read_spef $spef
    set parasitics "SPEF $spef"
  } elseif {$routed} {
    # Write the extraction out and read it back, because the timer does not use it in place
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out_dir/$corner.spef
    read_spef $out_dir/$corner.spef
    set parasitics "extracted from the routes ($out_dir/$corner.spef)"
  } else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
  puts "targets: $corner: parasitics $parasitics"

  # Collect latest clock arrivals at every clock sink: the register clock pins and the memory clock pins
  # Each memory clock pin belongs to the domain whose clock reaches it; one that no domain or two domains
  # reach fails. The registers are counted without the memory clock pins.
  set macro_pins {}
  set macro_names {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {clk rclk wclk} {
      set found [get_pins -quiet [$inst getName]/$pin]
      if {[llength $found]} { lappend macro_pins $found; lappend macro_names [get_full_name $found] }
    }
  }
  sta::worst_slack_cmd max
  set domain_macros {}
  foreach pin $macro_pins {
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    set found [lmap clock $clocks { expr {$clock in $domains ? $clock : [continue]} }]
    if {[llength $found] != 1} { stop "$corner: memory clock pin [get_full_name $pin] is on [llength $found] domains ($clocks)" }
    dict lappend domain_macros [lindex $found 0] $pin
  }
  set stream [open $out_dir/corner_$corner.txt w]
  puts $stream "# Clock arrivals at $corner, parasitics $parasitics"
  foreach clock $domains {
    set registers {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      if {[get_full_name $pin] ni $macro_names} { lappend registers $pin }
    }
    set macros [expr {[dict exists $domain_macros $clock] ? [dict get $domain_macros $clock] : {}}]
    foreach {group pins} [list registers $registers macros $macros] {
      set arrivals {}
      set missing 0
      set latest ""
      set earliest ""
      foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} { incr missing; continue }
        lappend arrivals $arrival
        if {$latest eq "" || $arrival > [lindex $latest 0]} { set latest [list $arrival [get_full_name $pin]] }
        if {$earliest eq "" || $arrival < [lindex $earliest 0]} { set earliest [list $arrival [get_full_name $pin]] }
      }
      if {![llength $pins]} {
        if {$group eq "registers"} { stop "$corner: no register clock pin on $clock" }
        continue
      }
      if {![llength $arrivals]} { stop "$corner: no clock arrival at the $group of $clock" }
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      puts $stream [format "%s %s %s %d %d %.1f %.1f %.1f %s %s" $corner $clock $group [llength $pins] $missing \
        [lindex $earliest 0] [lindex $latest 0] $mean [lindex $earliest 1] [lindex $latest 1]]
      puts [format "targets: %s: %s %s: %d pins, arrivals %.1f to %.1f ps, %d without arrival" \
        $corner $clock $group [llength $pins] [lindex $earliest 0] [lindex $latest 0] $missing]
    }
  }
  puts "targets: $corner: [llength $macro_pins] memory clock pins, each on one domain"
  close $stream
  exit 0
}

# Start one session for each corner
set sessions {}
foreach name $corners {
  set ::env(TARGETS_CORNER) $name
  set channel [open "|[list [info nameofexecutable] -exit -no_init -threads 1 [info script]] >& $out_dir/corner_$name.log" w]
  lappend sessions $name $channel
  puts "targets: started the $name session"
}
unset ::env(TARGETS_CORNER)

read_def $def
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "targets: $def"

proc master_area {master} {
  upvar #0 dbu dbu
  expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}
}

# Count cells by kind
# Taps, fill and decap are physical cells with no function, so they count neither in the SLVT share
# nor in the standard-cell area. Taps do count for utilization.
set cells 0
set slvt_cells 0
set cell_area 0.0
set slvt_area 0.0
set tap_area 0.0
set macro_area 0.0
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
    incr physical
  } elseif {[regexp {^(FILLER|DECAP)} $name]} {
    incr physical
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $name]} {
      incr slvt_cells
      set slvt_area [expr {$slvt_area + $area}]
    }
  }
}
if {!$cells} { stop "no standard cell in $def" }
set slvt_share [expr {100.0 * $slvt_cells / $cells}]

# Sort the hold buffers by stage
# The resizer names its hold buffers holdN, and the routed-layout ECO names its delay cells
# ecoR_hold_N. The lists written after the clock tree and after routing tell which stage put each
# resizer buffer in.
set stage_names {cts "clock tree" route "routing" eco "ECO"}
set hold_lists {}
foreach stage {cts route} {
  set path $results/hold_cells_$stage.txt
  if {[info exists ::env(TARGETS_HOLD_DIR)]} { set path $::env(TARGETS_HOLD_DIR)/hold_cells_$stage.txt }
  if {![file exists $path]} { stop "missing $path" }
  set channel [open $path]
  foreach name [split [string trim [read $channel]] \n] { dict set hold_lists $stage $name 1 }
  close $channel
}
set hold_cells 0
set hold_area 0.0
set stage_cells {cts 0 route 0 eco 0}
set stage_area {cts 0.0 route 0.0 eco 0.0}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^eco[0-9]+_hold_[0-9]+$} $name]} {
    set stage eco
  } elseif {[regexp {^hold[0-9]+$} $name]} {
    if {[dict exists $hold_lists cts $name]} {
      set stage cts
    } elseif {[dict exists $hold_lists route $name]} {
      set stage route
    } else {
      stop "hold buffer $name is in neither the clock-tree nor the routing list"
    }
  } else {
    continue
  }
  set area [master_area [$inst getMaster]]
  incr hold_cells
  set hold_area [expr {$hold_area + $area}]
  dict incr stage_cells $stage
  dict set stage_area $stage [expr {[dict get $stage_area $stage] + $area}]
}
set hold_share [expr {100.0 * $hold_area / $cell_area}]

# Measure the L from the notch's placement blockage, or the rectangle from its die
# The shape is the variant's, so that a notch in the rectangle or none in the L stops the check.
set rectangle [expr {[info exists ::env(RATID_VARIANT)] && $::env(RATID_VARIANT) eq "rect"}]
set die [$block getDieArea]
set core [$block getCoreArea]
set notch ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} { set notch $box }
}
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
if {$rectangle} {
  if {$notch ne ""} { stop "notch blockage at the upper right corner of the rectangle" }
  set die_area [expr {[$die dx] * [$die dy] / $dbu / $dbu}]
  set aspect [expr {double([$die dx]) / [$die dy]}]
  set notch_area 0.0
} else {
  if {$notch eq ""} { stop "no notch blockage at the upper right corner" }
  set notch_area [expr {([$core xMax] - [$notch xMin]) * ([$core yMax] - [$notch yMin]) / $dbu / $dbu}]
}
set l_area [expr {$core_area - $notch_area}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $l_area}]

# Sum the synthesized netlist's cells
if {![file exists $synth_netlist]} { stop "missing $synth_netlist" }
set channel [open $synth_netlist]
set synth_area 0.0
set synth_cells 0
set unknown {}
while {[gets $channel line] >= 0} {
  if {![regexp {^\s*([A-Za-z]\w*_ASAP7_75t_\w+|fakeram_\w+|fakeregfile_\w+)\s} $line -> name]} continue
  set master [$db findMaster $name]
  if {$master eq "NULL"} { lappend unknown $name; continue }
  set synth_area [expr {$synth_area + [master_area $master]}]
  incr synth_cells
}
close $channel
if {[llength $unknown] || !$synth_cells} { stop "synthesized netlist: $synth_cells cells, unknown masters [lsort -unique $unknown]" }
set start_utilization [expr {100.0 * $synth_area / $l_area}]

# Gather the corner sessions
set failed_sessions {}
foreach {name channel} $sessions {
  if {[catch {close $channel}]} { lappend failed_sessions $name }
  set log [open $out_dir/corner_$name.log]
  foreach line [split [read $log] \n] {
    if {[string match "targets:*" $line]} { puts $line }
  }
  close $log
}
if {[llength $failed_sessions]} { stop "corner sessions failed: $failed_sessions" }
set arrivals {}
foreach name $corners {
  set channel [open $out_dir/corner_$name.txt]
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign $line row_corner clock group count missing earliest latest mean
    dict set arrivals $row_corner $clock $group [list $count $missing $earliest $latest $mean]
  }
  close $channel
}

# Judge and tabulate
set failures {}
set rows {}
proc row {name value limit verdict} {
  upvar #0 rows rows failures failures
  lappend rows [format "%-40s %18s %12s  %s" $name $value $limit $verdict]
  if {$verdict eq "FAIL"} { lappend failures $name }
}
proc judge {ok} { expr {$ok ? "pass" : "FAIL"} }

row "SLVT share of standard cells" [format "%.1f%% (%d)" $slvt_share $slvt_cells] "<= 28%" [judge [expr {$slvt_share <= $slvt_limit}]]
row "SLVT share of cells, release goal" [format "%.1f%%" $slvt_share] "<= [format %.1f $slvt_goal]%" [judge [expr {[format %.1f $slvt_share] <= $slvt_goal}]]
row "SLVT share of standard-cell area" [format "%.1f%%" [expr {100.0 * $slvt_area / $cell_area}]] "" "reported"
foreach name $corners {
  foreach clock $domains {
    if {![dict exists $arrivals $name $clock registers]} { stop "no arrivals for $clock at $name" }
    lassign [dict get $arrivals $name $clock registers] count missing earliest latest mean
    set sinks "$count registers"
    set register_spread [expr {$latest - $earliest}]
    if {[dict exists $arrivals $name $clock macros]} {
      lassign [dict get $arrivals $name $clock macros] macro_count macro_missing macro_earliest macro_latest macro_mean
      set sinks "$sinks, $macro_count memory clock pins"
      set missing [expr {$missing + $macro_missing}]
      set earliest [expr {min($earliest, $macro_earliest)}]
      set latest [expr {max($latest, $macro_latest)}]
    }
    # Skew and insertion count every sink of the domain, registers and memory clock pins together
    set skew [expr {$latest - $earliest}]
    row "$clock skew at $name ($sinks)" [format "%.1f ps" $skew] "<= 80 ps" [judge [expr {$skew <= $skew_limit && !$missing}]]
    row "$clock insertion at $name" [format "%.1f ps" $latest] "<= 350 ps" [judge [expr {$latest <= $insertion_limit && !$missing}]]
    if {$missing} { row "$clock sinks without arrival at $name" $missing "0" "FAIL" }
    row "$clock register spread at $name" [format "%.1f ps" $register_spread] "" "reported"
    if {[dict exists $arrivals $name $clock macros]} {
      row "$clock memory clock pins at $name" [format "%.1f to %.1f ps" $macro_earliest $macro_latest] "" "reported"
      row "$clock memory advance at $name" [format "%.1f ps" [expr {$mean - $macro_mean}]] "" "reported"
    }
  }
}
foreach stage {cts route eco} {
  row "hold buffers of the [dict get $stage_names $stage] ([dict get $stage_cells $stage])" \
    [format "%.1f um2, %.2f%%" [dict get $stage_area $stage] [expr {100.0 * [dict get $stage_area $stage] / $cell_area}]] "" "reported"
}
row "hold buffers ($hold_cells cells)" [format "%.1f um2, %.2f%%" $hold_area $hold_share] "< 10%" [judge [expr {$hold_share < $hold_limit}]]
row "hold buffers, release goal" [format "%.2f%%" $hold_share] "<= [format %.1f $hold_goal]%" [judge [expr {$hold_share <= $hold_goal}]]
if {$rectangle} {
  row "die area" [format "%.1f um2" $die_area] "<= 25466.0" [judge [expr {$die_area <= 25466.0}]]
  row "die aspect (width / height)" [format "%.4f:1" $aspect] "2:1 +-1%" [judge [expr {abs($aspect / 2.0 - 1.0) <= 0.01}]]
  row "utilization over the core" [format "%.1f%%" $utilization] "" "reported"
} else {
  row "utilization over the L" [format "%.1f%%" $utilization] "" "reported"
}
row "utilization at the start (synthesized)" [format "%.1f%%" $start_utilization] "" "reported"

if {$rectangle} {
  set areas [format "Areas: standard cells %.1f um2, taps %.1f um2, macros %.1f um2, core %.1f um2 (die %.3f x %.3f um, no notch)" \
    $cell_area $tap_area $macro_area $core_area [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]
} else {
  set areas [format "Areas: standard cells %.1f um2, taps %.1f um2, macros %.1f um2, L %.1f um2 (core %.1f less notch %.1f)" \
    $cell_area $tap_area $macro_area $l_area $core_area $notch_area]
}
set report [list \
  "Layout targets of ratid" \
  "Layout: $def" \
  "Constraints: $sdc, clocks propagated, derates removed" \
  "Standard cells: $cells, $physical tap, fill and decap cells left out" \
  $areas \
  "Hold buffers: holdN of the resizer, sorted by the lists of $results, and ecoR_hold_N of the ECO" \
  "" \
  [format "%-40s %18s %12s  %s" target value limit verdict] \
  {*}$rows]
set stream [open $out_dir/targets.txt w]
puts $stream [join $report \n]
close $stream
puts [join $report \n]
puts "targets: written to $out_dir/targets.txt"

if {[llength $failures]} {
  puts "targets: FAIL [llength $failures] targets missed: [join $failures {; }]"
  exit 1
}
puts [format "targets: PASS SLVT %.1f%%, hold buffers %.2f%%, every skew and insertion within limits" $slvt_share $hold_share]
exit 0
