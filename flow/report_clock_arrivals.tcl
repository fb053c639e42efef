# Clock arrivals by domain and across core_clk and cap_clk

proc stop {message} {
  puts "arrivals: FAIL $message"
  exit 1
}

# Check the inputs
foreach name {ARRIVALS_DEF ARRIVALS_SPEF ARRIVALS_SDC FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}
foreach name {ARRIVALS_DEF ARRIVALS_SPEF ARRIVALS_SDC} {
  if {![file readable $::env($name)]} { stop "$name: cannot read $::env($name)" }
}
set def [file normalize $::env(ARRIVALS_DEF)]
set spef [file normalize $::env(ARRIVALS_SPEF)]
set sdc [file normalize $::env(ARRIVALS_SDC)]
set corner [expr {[info exists ::env(ARRIVALS_CORNER)] ? $::env(ARRIVALS_CORNER) : "SS"}]
if {$corner ni {SS TT FF}} { stop "ARRIVALS_CORNER is $corner, not SS, TT or FF" }
set report_file [expr {[info exists ::env(ARRIVALS_REPORT)] ? $::env(ARRIVALS_REPORT) : ""}]
set platform $::env(FLOW_HOME)/platforms/asap7
set domains {core_clk cap_clk ring_clk}
set listed 10

# Read the cell views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_128x64.lef
foreach flavour {LVT RVT SLVT} {
  foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz
                 OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour $corner]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# Read the layout and its parasitics
if {[catch { read_def $def } message]} { stop "cannot read $def: $message" }
if {[catch { read_spef $spef } message]} { stop "cannot read $spef: $message" }
puts "arrivals: $corner layout $def"
puts "arrivals: $corner parasitics $spef"

# Time against the built tree
# The SDC reads its neighbours from its own folder, and its port budgets count from the block's
# reference pins.
if {[catch { read_sdc $sdc } message]} { stop "cannot read $sdc: $message" }
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
foreach clock $domains {
  if {![llength [get_clocks -quiet $clock]]} { stop "$sdc defines no clock $clock" }
}
puts "arrivals: constraints $sdc, clocks propagated"

# Report every time in ps
set_cmd_units -time ps
proc ps {time} { format %.1f $time }

# Collect the timing arcs into and out of a pin
proc in_edges {pin} {
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  set found {}
  while {[$edges has_next]} { lappend found [$edges next] }
  $edges finish
  return $found
}

proc out_edges {pin} {
  set edges [[lindex [$pin vertices] end] out_edge_iterator]
  set found {}
  while {[$edges has_next]} { lappend found [$edges next] }
  $edges finish
  return $found
}

# Tell memories and clocks apart by the database and the timer
proc is_memory {cell} {
  [[sta::sta_to_db_inst $cell] getMaster] isBlock
}

proc clock_names {pin} {
  lmap clock [get_property $pin clocks] { get_name $clock }
}

# Find the clock pin and its active edge behind a register pin
# A data or output pin leads to the clock pin through the cell's setup, hold or clock-to-output arcs.
proc clock_pin {pin} {
  foreach arc [in_edges $pin] {
    if {[$arc role] ni {setup hold "Reg Clk to Q" "Latch En to Q"}} continue
    set from [$arc from_pin]
    if {![llength [clock_names $from]]} continue
    return [list $from [[lindex [$arc timing_arcs] 0] from_edge_name]]
  }
  return ""
}

# Find the launching clock pin and edge of a startpoint
proc launch_pin {pin} {
  foreach arc [out_edges $pin] {
    if {[$arc role] in {"Reg Clk to Q" "Latch En to Q"}} {
      return [list $pin [[lindex [$arc timing_arcs] 0] from_edge_name]]
    }
  }
  clock_pin $pin
}

# Read a clock pin's latency for one edge, without the edge's own time
proc latency {pin edge side clock} {
  set arrival [get_property $pin arrival_${side}_$edge]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} { return "" }
  set waveform [[lindex [get_clocks $clock] 0] waveform]
  set edge_time [sta::time_sta_ui [lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]]]
  expr {$arrival - $edge_time}
}

# Find the registers that reach a set of startpoints only through a transparent latch
# The fanin search passes through a latch from D to Q, but the timed path starts at the latch.
proc behind_latches {starts} {
  set behind {}
  set seen {}
  foreach start $starts {
    if {[$start is_top_level_port]} continue
    set cell [$start instance]
    set name [get_full_name $cell]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set pins [$cell pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      foreach arc [out_edges $pin] {
        if {[$arc role] ne "Latch D to Q"} continue
        foreach other [get_fanin -to $pin -startpoints_only -flat -trace_arcs enabled] {
          if {![$other is_top_level_port]} { dict set behind [get_full_name [$other instance]] 1 }
        }
      }
    }
    $pins finish
  }
  foreach name [dict keys $seen] {
    if {[dict exists $behind $name]} { dict unset behind $name }
  }
  return $behind
}

# Count a list and give its minimum, maximum and mean
proc summary {values} {
  set count [llength $values]
  if {!$count} { return [list 0 "" "" ""] }
  list $count [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / $count}]
}

# Time the crossing as sign-off does, with the SDC's derates
# core_clk and cap_clk come from separate ports, so the two trees share no cell and no
# reconvergence credit applies: the difference of the two clock arrivals is the skew that each
# single-cycle check sees. Launch and capture take the late and early arrival for setup, and the
# early and late one for hold.
set crossing {}
foreach {from to} {core_clk cap_clk cap_clk core_clk} {
  foreach {side launch_side capture_side} {max max min min min max} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
      -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} { stop "no $check path from $from to $to" }

    # Copy the pins and slacks out of the path objects, which the next timing query may free
    set found [lmap end $ends {
      list [get_property $end startpoint] [get_property $end endpoint] [sta::time_sta_ui [$end slack]]
    }]
    set worst {}
    set endpoints {}
    foreach item $found {
      lassign $item start_pin end_pin slack
      set capture [clock_pin $end_pin]
      lappend endpoints [list $end_pin $capture]
      if {[llength $worst] >= $listed} continue
      set launch [expr {[$start_pin is_top_level_port] ? "" : [clock_pin $start_pin]}]
      set launch_time [expr {$launch eq "" ? "" : [latency {*}$launch $launch_side $from]}]
      set capture_time [expr {$capture eq "" ? "" : [latency {*}$capture $capture_side $to]}]
      lappend worst [list $slack $launch_time $capture_time [get_full_name $start_pin] [get_full_name $end_pin]]
    }

    # Pair every endpoint with the registers of the other clock in its fanin
    set pairs {}
    set ports 0
    foreach item $endpoints {
      lassign $item end_pin capture
      if {$capture eq ""} { stop "no clock pin behind [get_full_name $end_pin]" }
      set capture_time [latency {*}$capture $capture_side $to]
      if {$capture_time eq ""} { stop "no $to arrival at [get_full_name [lindex $capture 0]]" }
      set starts [get_fanin -to $end_pin -startpoints_only -flat -trace_arcs enabled]
      set behind [behind_latches $starts]
      foreach start_pin $starts {
        if {[$start_pin is_top_level_port]} { incr ports; continue }
        if {[dict exists $behind [get_full_name [$start_pin instance]]]} continue
        set launch [launch_pin $start_pin]
        if {$launch eq "" || $from ni [clock_names [lindex $launch 0]]} continue
        set launch_name [get_full_name [lindex $launch 0]]
        set key $launch_name,[get_full_name [lindex $capture 0]]
        if {[dict exists $pairs $key]} continue
        set launch_time [latency {*}$launch $launch_side $from]
        if {$launch_time eq ""} { stop "no $from arrival at $launch_name" }
        dict set pairs $key [expr {$capture_time - $launch_time}]
      }
    }
    if {![dict size $pairs]} { stop "no register pair behind the $check paths from $from to $to" }
    dict set crossing $from,$to,$check [list [llength $found] $ports [summary [dict values $pairs]] $worst]
    puts "arrivals: $from to $to, $check: [llength $found] endpoints, [dict size $pairs] register pairs"
  }
}

# Drop the derates for the tree itself
# The late derate would add up to 5% of the insertion delay to the spread, which the tree does not have.
foreach early_late {-early -late} {
  set_timing_derate $early_late 1.0 -cell_delay
  set_timing_derate $early_late 1.0 -net_delay
}

# Trace the clock cells from the port to a pin
# At a gate or mux the trace follows the input that carries the clock, and a cell that inverts turns
# the edge. Each stage is {instance master arrival}.
proc clock_path {pin clock edge} {
  set stages {}
  while 1 {
    set driver ""
    foreach arc [in_edges $pin] {
      if {[$arc role] eq "wire"} { set driver [$arc from_pin] }
    }
    if {$driver eq ""} break
    if {[$driver is_top_level_port]} {
      set stages [linsert $stages 0 [list [get_full_name $driver] port [get_property $driver arrival_max_$edge]]]
      break
    }
    set cell [$driver instance]
    set view [$cell liberty_cell]
    set stages [linsert $stages 0 [list [get_full_name $cell] [get_name $view] [get_property $driver arrival_max_$edge]]]
    if {[$view is_inverter]} { set edge [expr {$edge eq "rise" ? "fall" : "rise"}] }
    set next ""
    set latest ""
    foreach arc [in_edges $driver] {
      set input [$arc from_pin]
      if {$clock ni [clock_names $input]} continue
      set arrival [get_property $input arrival_max_$edge]
      if {$latest eq "" || $arrival > $latest} { set latest $arrival; set next $input }
    }
    if {$next eq ""} break
    set pin $next
  }
  return $stages
}

# Print a stage as instance, cell and arrival
proc stage_text {stage} {
  lassign $stage name master arrival
  regsub {_ASAP7_75t} $master {} master
  format "%s %s %.1f" $name $master $arrival
}

# Measure each domain's registers
set lines {}
lappend lines "Clock arrivals at $corner" "Layout: $def" "Parasitics: $spef" "Constraints: $sdc" ""
lappend lines "Domains: arrivals at the register clock pins (rising edge, latest), derates removed"
lappend lines [format "%-10s %9s %9s %9s %9s %9s" domain registers earliest latest mean skew]
set details {}
foreach clock $domains {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[is_memory [$pin instance]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} { stop "$clock: no arrival at [get_full_name $pin]" }
    lappend arrivals [list $pin $arrival]
  }
  if {![llength $arrivals]} { stop "no register on $clock" }
  set arrivals [lsort -real -index 1 $arrivals]
  lassign [summary [lmap item $arrivals { lindex $item 1 }]] count earliest latest mean
  lappend lines [format "%-10s %9d %9s %9s %9s %9s" $clock $count [ps $earliest] [ps $latest] [ps $mean] [ps [expr {$latest - $earliest}]]]
  puts "arrivals: $clock: $count registers, [ps $earliest] to [ps $latest] ps"

  # Group the registers by the clock gate above them
  set groups {}
  set paths {}
  foreach item $arrivals {
    lassign $item pin arrival
    set path [clock_path $pin $clock rise]
    dict set paths $pin $path
    set gate ungated
    foreach stage $path {
      if {[string match ICG* [lindex $stage 1]]} { set gate [lindex $stage 0] }
    }
    dict lappend groups $gate $arrival
  }
  lappend details "" "$clock by clock gate" [format "  %9s %9s %9s %9s  %s" registers earliest latest mean gate]
  set rows {}
  dict for {gate values} $groups {
    lassign [summary $values] gate_count gate_earliest gate_latest gate_mean
    lappend rows [list $gate_mean [format "  %9d %9s %9s %9s  %s" $gate_count [ps $gate_earliest] [ps $gate_latest] [ps $gate_mean] $gate]]
  }
  foreach row [lsort -real -decreasing -index 0 $rows] { lappend details [lindex $row 1] }

  # List the other sinks on the tree
  set others {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [$pin instance]
    set master [get_property $cell ref_name]
    if {![is_memory $cell] && ![string match DLL* $master] && ![string match DHL* $master]} continue
    set edge [expr {[string match DLL* $master] ? "fall" : "rise"}]
    lappend others [format "  %9s  %s (%s, %s edge)" [ps [latency $pin $edge max $clock]] [get_full_name $pin] $master $edge]
  }
  if {[llength $others]} {
    lappend details "" "$clock latches and memories (latency)" {*}[lsort -dictionary $others]
  }

  # List the latest and earliest registers with their clock paths
  foreach {title chosen} [list latest [lreverse [lrange $arrivals end-[expr {$listed - 1}] end]] \
                               earliest [lrange $arrivals 0 [expr {$listed - 1}]]] {
    lappend details "" "$clock $title $listed"
    foreach item $chosen {
      lassign $item pin arrival
      lappend details [format "  %7s  %s" [ps $arrival] [get_full_name $pin]]
      lappend details "           [join [lmap stage [dict get $paths $pin] { stage_text $stage }] { > }]"
    }
  }
}
lappend lines {*}$details

# Tabulate the crossing
lappend lines "" "Crossing: capture minus launch clock latency per register pair, with the SDC's derates"
lappend lines [format "%-20s %-6s %9s %7s %9s %9s %9s" direction check endpoints pairs min max mean]
dict for {key values} $crossing {
  lassign [split $key ,] from to check
  lassign $values endpoint_count ports statistics
  lassign $statistics count low high mean
  lappend lines [format "%-20s %-6s %9d %7d %9s %9s %9s" "$from to $to" $check $endpoint_count $count [ps $low] [ps $high] [ps $mean]]
}
dict for {key values} $crossing {
  lassign [split $key ,] from to check
  lassign $values endpoint_count ports statistics worst
  lappend lines "" "$from to $to, $check: worst $listed endpoints (slack, launch, capture, difference in ps)"
  if {$ports} { lappend lines "  ($ports endpoint and port pairs left out)" }
  foreach path $worst {
    lassign $path slack launch_time capture_time start_name end_name
    set difference [expr {$launch_time eq "" || $capture_time eq "" ? "-" : [ps [expr {$capture_time - $launch_time}]]}]
    set launch_text [expr {$launch_time eq "" ? "-" : [ps $launch_time]}]
    set capture_text [expr {$capture_time eq "" ? "-" : [ps $capture_time]}]
    lappend lines [format "  %7s %7s %7s %7s  %s -> %s" [ps $slack] $launch_text $capture_text $difference $start_name $end_name]
  }
}

# Write the report
set text [join $lines \n]
puts $text
if {$report_file ne ""} {
  set stream [open $report_file w]
  puts $stream $text
  close $stream
  puts "arrivals: written to $report_file"
}
puts "arrivals: done"
exit 0
