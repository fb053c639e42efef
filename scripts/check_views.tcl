# Hand-off view check of ratid

set script [file normalize [info script]]
cd [file dirname [file dirname $script]]
set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(VIEWS_DIR)
set results $::env(VIEWS_RESULTS)
set out_dir $::env(VIEWS_OUT)
set def $results/6_final.def
set spef $results/6_final.spef
set modes {func shift}
set corners {SS TT FF}

set tolerance 3.0
set tolerance_share 0.01
set pin_distance 0.05
set fast_share 0.9

# End the running block sessions too, so that none outlives a failed check
set running {}
proc stop {message} {
  foreach channel $::running { catch {exec kill {*}[pid $channel]} }
  puts "views: FAIL $message"
  exit 1
}

if {![info exists ::env(VIEWS_HANDOFF_ONLY)]} {
  foreach path [list $def $spef] {
    if {![file exists $path]} { stop "missing $path" }
  }
}
file mkdir $out_dir

# Problems found, by kind
set failures {}
set kinds {}
proc fail {message kind} {
  upvar #0 failures failures kinds kinds
  lappend failures $message
  dict incr kinds $kind
  if {[llength $failures] <= 40} { puts "views: mismatch $message" }
}

# Read the cell views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_128x64.lef

# Read one hand-off SDC in one place and write the constraints as read
# "alone": from an empty folder that holds only copies of the shipped SDC files, where a file may read only
# files of that folder, as a parent reads them. "root": the committed file from the project's root, as
# sign-off reads it. Both read the shipped netlist at SS.
if {[info exists ::env(VIEWS_HANDOFF)]} {
  lassign $::env(VIEWS_HANDOFF) entry where
  foreach flavour {LVT RVT SLVT} {
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz
                   OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour]
    }
  }
  foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} { read_liberty $platform/lib/NLDM/$macro.lib }
  if {![file exists $views/ratid.v]} { puts "views: hand-off $entry $where: no netlist in $views"; exit 1 }
  read_verilog $views/ratid.v
  link_design ratid
  set written [file normalize $out_dir/handoff/[file rootname $entry]_$where.sdc]
  if {$where eq "alone"} {
    set folder [file normalize $out_dir/handoff/[file rootname $entry]]
    file delete -force $folder
    file mkdir $folder
    foreach name $::env(VIEWS_SDC) {
      if {![file exists $views/$name]} { puts "views: hand-off $entry $where: $name is not shipped"; exit 1 }
      file copy $views/$name $folder/$name
    }
    cd $folder
    rename ::source ::views_source
    proc ::source {args} {
      set path [file normalize [lindex $args end]]
      if {[file dirname $path] ne [pwd]} { error "reads [lindex $args end], which is not shipped beside it" }
      uplevel 1 [list ::views_source {*}$args]
    }
    set path $entry
  } else {
    set path constraints/$entry
  }
  if {[catch {read_sdc $path} message]} {
    puts "views: hand-off $entry $where: FAIL read_sdc stopped: [lindex [split $message \n] 0]"
    exit 1
  }
  write_sdc -no_timestamp $written
  puts "views: hand-off $entry $where: read, constraints written"
  exit 0
}

# Time the block in one mode and corner
# The rows hold the values that a view must carry, with the port slews and loads they were found at.
if {[info exists ::env(VIEWS_SESSION)]} {
  lassign $::env(VIEWS_SESSION) mode corner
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
  read_spef $spef
  source flow/open_gates.tcl
  if {$mode eq "shift"} { open_clock_gates }
  set ::timing_view 1
  read_sdc $::env(RATID_[string toupper $mode]_SDC)
  set_propagated_clock [all_clocks]
  puts "views: $mode $corner: block timed with [llength [all_clocks]] clocks"

  proc ps {seconds} { sta::time_sta_ui $seconds }
  proc edge_name {mark} { expr {$mark eq "^" ? "rising" : "falling"} }
  proc clock_port {clock} { get_full_name [lindex [get_property $clock sources] 0] }
  proc slew {port rf side} { get_property $port slew_${side}_$rf }

  # Drop the derates
  # A view carries no on-chip variation: the parent derates the block as it does any cell.
  set macros {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] { if {[$master isBlock]} { lappend macros [$master getName] } }
  }
  foreach early_late {-early -late} {
    set_timing_derate $early_late 1.0 -cell_delay
    set_timing_derate $early_late 1.0 -net_delay
    foreach macro $macros { set_timing_derate $early_late 1.0 -cell_delay [get_lib_cells */$macro] }
  }

  # Find the worst setup and hold constraint of each input against each clock edge
  # The constraint is taken at each end from its own path, without uncertainty, as a view states it.
  set found {}
  set clock_ports [lmap clock [all_clocks] { clock_port $clock }]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    foreach rf {rise fall} {
      foreach side {max min} {
        foreach end [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
          if {![$end is_check] && !([$end is_path_delay] && [$end target_clk_edge] ne "NULL")} continue
          set points [get_property $end points]
          set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
          set edge [$end target_clk_edge]
          set clock_path [$end target_clk_path]
          set latency [expr {$clock_path eq "NULL" ? 0.0 : [get_property $clock_path arrival] - [ps [$edge time]]}]
          set margin [ps [$end margin]]
          if {$side eq "max"} {
            set check setup
            set value [expr {$data + $margin - $latency}]
          } else {
            set check hold
            set value [expr {$latency + $margin - $data}]
          }
          set related [clock_port [$edge clock]]
          set key [list $check $name $related [edge_name [$edge transition]] $rf]
          if {![dict exists $found $key] || [lindex [dict get $found $key] 0] < $value} {
            dict set found $key [list $value [slew [get_ports $related] rise $side] [slew $port $rf $side]]
          }
        }
      }
    }
  }
  set checks [dict size $found]

  sta::worst_slack_cmd max
  sta::worst_slack_cmd min

  # Find the clock-to-output delay of each output from each clock edge
  # Arrivals that start at an input port are feedthroughs, which no clock-to-output arc covers.
  set feedthroughs 0
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set load [expr {1e15 * ([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max])}]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach rf {rise fall} {
      foreach {side arc} {max late min early} {
        set paths [$vertex path_iterator $rf $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {[get_property [[$path start_path] pin] is_port]} { incr feedthroughs; continue }
          if {![regexp {^\S+ \S+ [\^v](?:min|max) (\S+) ([\^v]) } [$path tag] -> clock mark]} {
            $paths finish
            stop "$mode $corner: unread path tag at $name: [$path tag]"
          }
          set clock [sta::find_clock $clock]
          set value [expr {[ps [$path arrival]] - [ps [$clock time [expr {$mark eq "^" ? "rise" : "fall"}]]]}]
          set related [clock_port $clock]
          set key [list $arc $name $related [edge_name $mark] $rf]
          if {![dict exists $found $key] || ($side eq "max") == ([lindex [dict get $found $key] 0] < $value)} {
            dict set found $key [list $value [slew [get_ports $related] rise $side] $load]
          }
        }
        $paths finish
      }
    }
  }

  set stream [open $out_dir/block_${mode}_$corner.txt w]
  dict for {key row} $found { puts $stream [concat $key $row] }
  puts $stream "end [dict size $found]"
  close $stream
  puts "views: $mode $corner: $checks input checks, [expr {[dict size $found] - $checks}] output arcs, $feedthroughs feedthrough arrivals left out"
  exit 0
}

# Start the block sessions, all modes and corners side by side
proc start_sessions {mode} {
  upvar #0 corners corners out_dir out_dir
  set sessions {}
  foreach corner $corners {
    set ::env(VIEWS_SESSION) [list $mode $corner]
    set channel [open "|[list [info nameofexecutable] -exit -no_init -threads 1 $::script] >& $out_dir/block_${mode}_$corner.log" w]
    lappend sessions $corner $channel
    lappend ::running $channel
    puts "views: started the block session $mode $corner"
  }
  unset ::env(VIEWS_SESSION)
  return $sessions
}

proc wait_sessions {mode sessions} {
  upvar #0 out_dir out_dir
  set failed {}
  foreach {corner channel} $sessions {
    if {[catch {close $channel}]} { lappend failed "$mode $corner" }
    set ::running [lsearch -all -inline -not -exact $::running $channel]
    set log [open $out_dir/block_${mode}_$corner.log]
    foreach line [split [read $log] \n] {
      if {[string match "views:*" $line]} { puts $line }
    }
    close $log
  }
  return $failed
}

file delete $out_dir/mismatches.txt
# Start the hand-off reads of each SDC file that a parent opens: the grade files, which read the others
set handoff_entries [lsearch -all -inline -not -regexp $::env(VIEWS_SDC) {_(mode|common|references)\.sdc$}]
if {![llength $handoff_entries]} { stop "no grade file among the shipped SDC files: $::env(VIEWS_SDC)" }
file delete -force $out_dir/handoff
file mkdir $out_dir/handoff
set handoff_sessions {}
foreach entry $handoff_entries {
  foreach where {alone root} {
    set ::env(VIEWS_HANDOFF) [list $entry $where]
    set channel [open "|[list [info nameofexecutable] -exit -no_init -threads 1 $::script] >& $out_dir/handoff/[file rootname $entry]_$where.log" w]
    lappend handoff_sessions [list $entry $where] $channel
    lappend ::running $channel
  }
}
unset ::env(VIEWS_HANDOFF)
puts "views: started [llength $handoff_entries] hand-off reads, alone and from the root: [join $handoff_entries {, }]"

# Compare each hand-off SDC read alone with sign-off's read
# The constraints as written back must be the same, comments aside, and every port delay must count from a
# reference pin, which carries the registers' mean clock arrival.
proc sdc_lines {path} {
  set channel [open $path]
  set lines [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*(#|$)}]
  close $channel
  return $lines
}
proc finish_handoff {} {
  upvar #0 handoff_sessions handoff_sessions handoff_entries handoff_entries out_dir out_dir
foreach {name channel} $handoff_sessions {
  lassign $name entry where
  set read_ok [expr {![catch {close $channel}]}]
  set ::running [lsearch -all -inline -not -exact $::running $channel]
  set log [open $out_dir/handoff/[file rootname $entry]_$where.log]
  foreach line [split [read $log] \n] { if {[string match "views:*" $line]} { puts $line } }
  close $log
  if {!$read_ok} { fail "hand-off $entry: the read $where failed (log in $out_dir/handoff)" handoff }
}
foreach entry $handoff_entries {
  set alone $out_dir/handoff/[file rootname $entry]_alone.sdc
  set root $out_dir/handoff/[file rootname $entry]_root.sdc
  if {![file exists $alone] || ![file exists $root]} continue
  set alone_lines [sdc_lines $alone]
  set root_lines [sdc_lines $root]
  set delays [lsearch -all -inline -regexp $alone_lines {^set_(input|output)_delay }]
  set unreferenced [lsearch -all -inline -not -regexp $delays {-reference_pin }]
  if {![llength $delays]} { fail "hand-off $entry: no port delay read alone" handoff }
  if {[llength $unreferenced]} {
    fail "hand-off $entry: [llength $unreferenced] of [llength $delays] port delays without a reference pin, first: [lindex $unreferenced 0]" handoff
  }
  if {$alone_lines ne $root_lines} {
    set line 0
    while {[lindex $alone_lines $line] eq [lindex $root_lines $line]} { incr line }
    fail "hand-off $entry: read alone, the constraints differ from sign-off's read at line [expr {$line + 1}]: '[lindex $alone_lines $line]' against '[lindex $root_lines $line]'" handoff
  } elseif {![llength $unreferenced] && [llength $delays]} {
    puts "views: hand-off $entry: read alone equal to sign-off's read, [llength $alone_lines] lines, [llength $delays] port delays from reference pins"
  }
}
}

# Hand-off reads alone, on a folder that holds a netlist and the SDC files (CI, on the synthesized netlist)
if {[info exists ::env(VIEWS_HANDOFF_ONLY)]} {
  finish_handoff
  if {[llength $failures]} { puts "views: FAIL [llength $failures] problems in the hand-off constraints"; exit 1 }
  puts "views: PASS [llength $handoff_entries] hand-off SDC files read alone as sign-off reads them"
  exit 0
}

foreach corner $corners { file delete $out_dir/block_func_$corner.txt $out_dir/block_shift_$corner.txt }
set func_sessions [start_sessions func]
set shift_sessions [start_sessions shift]


# Check that every view is there
# The SDC files are the block's own: both grades' for 3.0, the specification's for the derivative.
set view_files [concat ratid.lef ratid.gds ratid.v $::env(VIEWS_SDC)]
foreach corner $corners {
  lappend view_files ratid_$corner.spef
  foreach mode $modes { lappend view_files ratid_${mode}_$corner.lib ratid_${mode}_${corner}_early.lib }
}
set missing {}
foreach name $view_files {
  if {![file exists $views/$name] || [file size $views/$name] == 0} { lappend missing $name }
}
if {[llength $missing]} { stop "missing or empty in $views: $missing" }
puts "views: [llength $view_files] files in $views"

# Read the routed block and its outline
read_def $def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
source flow/outline.tcl
if {[catch {read_outline} outline]} { stop $outline }
dict with outline {}
set rectangle [expr {[dict exists $outline shape] && [dict get $outline shape] eq "rectangle"}]
if {$rectangle} {
  puts "views: die $die_width x $die_height um, rectangle"
} else {
  puts "views: die $die_width x $die_height um, notch from ($notch_x, $notch_y)"
}

# Name the edge of the outline that a pin shape touches
proc side {x1 y1 x2 y2} {
  upvar #0 die_width width die_height height notch_x notch_x notch_y notch_y rectangle rectangle
  set near {{a b} { expr {abs($a - $b) < 0.0015} }}
  if {[apply $near $x1 0]} { return left }
  if {[apply $near $y1 0]} { return bottom }
  if {[apply $near $x2 $width]} { return right }
  if {[apply $near $y2 $height]} { return top }
  if {$rectangle} { return none }
  if {[apply $near $x2 $notch_x] && $y1 >= $notch_y} { return notch-left }
  if {[apply $near $y2 $notch_y] && $x1 >= $notch_x} { return notch-bottom }
  return none
}

proc bounds {rects} {
  set x1 [tcl::mathfunc::min {*}[lmap rect $rects { lindex $rect 1 }]]
  set y1 [tcl::mathfunc::min {*}[lmap rect $rects { lindex $rect 2 }]]
  set x2 [tcl::mathfunc::max {*}[lmap rect $rects { lindex $rect 3 }]]
  set y2 [tcl::mathfunc::max {*}[lmap rect $rects { lindex $rect 4 }]]
  list $x1 $y1 $x2 $y2
}

proc in_notch {x1 y1 x2 y2} {
  upvar #0 notch_x notch_x notch_y notch_y rectangle rectangle
  expr {!$rectangle && $x2 > $notch_x + 0.0005 && $y2 > $notch_y + 0.0005}
}

# Edge of each pin group in the rectangle
proc rectangle_side {name} {
  if {[regexp {^(cap_|core_clk$|cap_clk$)} $name] && ![string match *rst* $name]} { return top }
  if {[regexp {^(res_|ring_)} $name] && $name ne "ring_rst_n"} { return bottom }
  return left
}

# Collect the routed block's pins as {direction use {layer x1 y1 x2 y2} ...}
set def_pins {}
foreach bterm [$block getBTerms] {
  set rects {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend rects [list [[$box getTechLayer] getName] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
  }
  dict set def_pins [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] $rects]
}

# Parse the LEF abstract
set channel [open $views/ratid.lef]
set lines [split [read $channel] \n]
close $channel
set macro ""
set state top
set lef_pins {}
set obstructions {}
set size {}
set number 0
foreach line $lines {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line]} continue
  set words [regexp -all -inline {\S+} $line]
  set head [lindex $words 0]
  switch -- $state {
    top {
      if {$head eq "MACRO"} {
        if {$macro ne ""} { stop "ratid.lef line $number: a second macro [lindex $words 1]" }
        set macro [lindex $words 1]
        set state macro
      } elseif {$head in {VERSION BUSBITCHARS DIVIDERCHAR UNITS DATABASE}} {
        if {$head eq "DATABASE" && [lindex $words 2] != 1000} { stop "ratid.lef: DATABASE MICRONS [lindex $words 2]" }
      } elseif {$line ni {"END UNITS" "END LIBRARY"}} {
        stop "ratid.lef line $number not read: $line"
      }
    }
    macro {
      switch -- $head {
        SIZE { set size [list [lindex $words 1] [lindex $words 3]] }
        ORIGIN - FOREIGN {
          if {[lindex $words end-2] != 0 || [lindex $words end-1] != 0} { fail "LEF $head is not at 0 0: $line" LEF }
        }
        CLASS - SYMMETRY - SITE {}
        PIN {
          set pin [lindex $words 1]
          dict set lef_pins $pin {direction "" use "" rects {}}
          set state pin
        }
        OBS { set state obs }
        END { set state top }
        default { stop "ratid.lef line $number not read: $line" }
      }
    }
    pin {
      switch -- $head {
        DIRECTION { dict set lef_pins $pin direction [lindex $words 1] }
        USE { dict set lef_pins $pin use [lindex $words 1] }
        SHAPE {}
        PORT { set state port }
        END { set state macro }
        default { stop "ratid.lef line $number not read: $line" }
      }
    }
    port - obs {
      switch -- $head {
        LAYER { set layer [lindex $words 1] }
        RECT {
          if {[llength $words] != 6 || [lindex $words 5] ne ";"} { stop "ratid.lef line $number not read: $line" }
          set rect [list $layer {*}[lrange $words 1 4]]
          if {$state eq "port"} {
            dict with lef_pins $pin { lappend rects $rect }
          } else {
            lappend obstructions $rect
          }
        }
        END { set state [expr {$state eq "port" ? "pin" : "macro"}] }
        default { stop "ratid.lef line $number not read: $line" }
      }
    }
  }
}
if {$macro ne "ratid" || $state ne "top"} { stop "ratid.lef: no complete macro ratid (found '$macro', ended in $state)" }
puts "views: LEF read, [dict size $lef_pins] pins, [llength $obstructions] obstruction rectangles"

# Check the size against the die
if {[llength $size] != 2 || abs([lindex $size 0] - $die_width) > 0.0005 || abs([lindex $size 1] - $die_height) > 0.0005} {
  fail "LEF SIZE $size, die $die_width x $die_height" LEF
}

# Check each signal pin against the routed block
set signal_count 0
dict for {name row} $def_pins {
  lassign $row direction use rects
  if {$use in {POWER GROUND}} continue
  incr signal_count
  if {![dict exists $lef_pins $name]} { fail "pin $name is missing from the LEF" LEF; continue }
  set lef [dict get $lef_pins $name]
  if {[dict get $lef direction] ne $direction} { fail "pin $name is [dict get $lef direction] in the LEF, $direction in the block" LEF }
  set lef_rects [dict get $lef rects]
  if {![llength $lef_rects]} { fail "pin $name has no shape in the LEF" LEF; continue }
  set layers [lsort -unique [lmap rect $rects { lindex $rect 0 }]]
  set lef_layers [lsort -unique [lmap rect $lef_rects { lindex $rect 0 }]]
  if {$layers ne $lef_layers} { fail "pin $name is on $lef_layers in the LEF, $layers in the block" LEF }
  set box [bounds $rects]
  set lef_box [bounds $lef_rects]
  set block_side [side {*}$box]
  set lef_side [side {*}$lef_box]
  if {$block_side eq "none" || $lef_side ne $block_side} { fail "pin $name is on side $lef_side in the LEF, $block_side in the block" LEF }
  if {$rectangle && $lef_side ne [rectangle_side $name]} { fail "pin $name is on side $lef_side in the LEF, [rectangle_side $name] expected" LEF }
  lassign $box x1 y1 x2 y2
  lassign $lef_box lx1 ly1 lx2 ly2
  set distance [expr {hypot(($lx1 + $lx2 - $x1 - $x2) / 2, ($ly1 + $ly2 - $y1 - $y2) / 2)}]
  if {$distance > $pin_distance} { fail [format "pin %s is %.3f um from its place in the block" $name $distance] LEF }
  foreach rect $lef_rects {
    if {[in_notch {*}[lrange $rect 1 4]]} { fail "pin $name reaches into the notch: $rect" LEF }
  }
}
dict for {name lef} $lef_pins {
  if {[dict get $lef use] in {POWER GROUND}} continue
  if {![dict exists $def_pins $name]} { fail "LEF pin $name is not a port of the block" LEF }
}

# Check the supply pins
foreach {name use} {VDD POWER VSS GROUND} {
  if {![dict exists $lef_pins $name]} { fail "supply pin $name is missing from the LEF" LEF; continue }
  set lef [dict get $lef_pins $name]
  if {[dict get $lef use] ne $use} { fail "supply pin $name has USE [dict get $lef use], not $use" LEF }
  set layers [lsort -unique [lmap rect [dict get $lef rects] { lindex $rect 0 }]]
  if {$layers ne "M8"} { fail "supply pin $name is on '$layers', not M8" LEF }
  foreach rect [dict get $lef rects] {
    if {[in_notch {*}[lrange $rect 1 4]]} { fail "supply pin $name reaches into the notch: $rect" LEF }
  }
}

# Check that the notch and the parent's layers are free of obstruction
# The parent owns M8 and up over the whole block, where only the supply pins may stand. The rectangle
# has no notch, and in_notch finds nothing there.
set parent_level [[$tech findLayer M8] getNumber]
set notch_rects 0
set parent_rects 0
foreach rect $obstructions {
  set layer [$tech findLayer [lindex $rect 0]]
  if {$layer eq "NULL"} { fail "obstruction on unknown layer [lindex $rect 0]" LEF; continue }
  if {[in_notch {*}[lrange $rect 1 4]]} {
    incr notch_rects
    if {$notch_rects <= 5} { fail "obstruction in the notch: $rect" LEF }
  }
  if {[$layer getNumber] >= $parent_level} {
    incr parent_rects
    if {$parent_rects <= 5} { fail "obstruction on the parent's layer: $rect" LEF }
  }
}
if {$notch_rects > 5} { fail "$notch_rects obstruction rectangles in the notch in all" LEF }
if {$parent_rects > 5} { fail "$parent_rects obstruction rectangles on M8 and up in all" LEF }
puts "views: LEF checked, $signal_count signal pins, [llength $failures] problems so far"

# Parse a Liberty view into its units, arcs and output pin capacitances
proc parse_rows {text} {
  lmap row [regexp -all -inline {"[^"]*"} $text] { split [string map {\" "" " " ""} $row] , }
}

proc read_liberty_view {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {\\\n} $text {} text
  set stack {}
  set templates {}
  set arcs {}
  set units {}
  set capacitances {}
  set number 0
  foreach line [split $text \n] {
    incr number
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> group name]} {
      lappend stack [list $group $name]
      switch -- $group {
        lu_table_template { set template [dict create variables {} index_1 {} index_2 {}] }
        timing { set timing [dict create related_pin "" timing_type "" tables {}] }
        default {
          if {[lindex $stack end-1 0] eq "timing"} {
            if {$name ne "scalar" && ![dict exists $templates $name]} { error "line $number: unknown template $name" }
            set table [expr {$name eq "scalar" ? [dict create variables {} index_1 {} index_2 {}] : [dict get $templates $name]}]
          }
        }
      }
      continue
    }
    if {$line eq "\}"} {
      if {![llength $stack]} { error "line $number: unmatched brace" }
      lassign [lindex $stack end] group name
      set stack [lrange $stack 0 end-1]
      set parent [lindex $stack end 0]
      if {$group eq "lu_table_template"} {
        dict set templates $name $template
      } elseif {$parent eq "timing"} {
        dict set timing tables $group $table
      } elseif {$group eq "timing"} {
        if {$parent ne "pin"} { error "line $number: timing group in a $parent group" }
        lappend arcs [list [lindex $stack end 1] $timing]
      }
      continue
    }
    if {[regexp {^(\w+)\s*:\s*(.*?)\s*;$} $line -> attribute value]} {
      set value [string trim $value \"]
      if {[lindex $stack end 0] eq "timing" && $attribute in {related_pin timing_type}} { dict set timing $attribute $value }
      if {[lindex $stack end 0] eq "pin" && $attribute eq "capacitance"} { dict set capacitances [lindex $stack end 1] $value }
      if {[lindex $stack end 0] eq "lu_table_template" && [string match variable_* $attribute]} { dict lappend template variables $value }
      if {$attribute eq "time_unit"} { dict set units time $value }
      continue
    }
    if {[regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> attribute value]} {
      set context [lindex $stack end 0]
      if {$attribute eq "capacitive_load_unit"} { dict set units capacitance [string map {" " ""} $value] }
      if {$attribute in {index_1 index_2}} {
        set axis [lindex [parse_rows $value] 0]
        if {$context eq "lu_table_template"} { dict set template $attribute $axis } else { dict set table $attribute $axis }
      }
      if {$attribute eq "values"} { dict set table values [parse_rows $value] }
      continue
    }
    error "line $number not read: $line"
  }
  if {[llength $stack]} { error "unclosed group [lindex $stack end]" }
  return [list $units $arcs $capacitances]
}

# Interpolate along one axis, and beyond its ends along the last step
proc interpolate {axis values x} {
  if {[llength $axis] < 2} { return [lindex $values 0] }
  set i 0
  while {$i < [llength $axis] - 2 && $x > [lindex $axis $i+1]} { incr i }
  lassign [lrange $axis $i $i+1] x0 x1
  lassign [lrange $values $i $i+1] y0 y1
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

proc table_value {table conditions} {
  set variables [dict get $table variables]
  set rows [dict get $table values]
  if {![llength $variables]} { return [lindex $rows 0 0] }
  foreach variable $variables {
    if {![dict exists $conditions $variable]} { error "no condition for $variable" }
  }
  set x1 [dict get $conditions [lindex $variables 0]]
  if {[llength $variables] == 1} { return [interpolate [dict get $table index_1] [lindex $rows 0] $x1] }
  set x2 [dict get $conditions [lindex $variables 1]]
  set column [lmap row $rows { interpolate [dict get $table index_2] $row $x2 }]
  interpolate [dict get $table index_1] $column $x1
}

# Key each arc's tables as the block rows are keyed
# Clock-to-output arcs are late in the view and early in the early view.
proc view_arcs {arcs output_kind} {
  set found {}
  foreach arc $arcs {
    lassign $arc pin timing
    dict with timing {}
    if {![regexp {^(setup|hold|recovery|removal)_(rising|falling)$|^(rising|falling)_edge$} $timing_type -> check edge output_edge]} continue
    if {$output_edge ne ""} {
      set kind $output_kind
      foreach {rf name} {rise cell_rise fall cell_fall} {
        if {[dict exists $tables $name]} { dict set found [list $kind $pin $related_pin $output_edge $rf] [dict get $tables $name] }
      }
    } else {
      set kind [dict get {setup setup recovery setup hold hold removal hold} $check]
      foreach {rf name} {rise rise_constraint fall fall_constraint} {
        if {[dict exists $tables $name]} { dict set found [list $kind $pin $related_pin $edge $rf] [dict get $tables $name] }
      }
    }
  }
  return $found
}

set values {}
foreach mode $modes {
  foreach corner $corners {
    foreach {kind name} [list late ratid_${mode}_$corner.lib early ratid_${mode}_${corner}_early.lib] {
      if {[catch {read_liberty_view $views/$name} parsed]} { stop "$name: $parsed" }
      lassign $parsed units arcs capacitances
      if {[dict get $units time] ne "1ps" || [dict get $units capacitance] ne "1,fF"} { stop "$name: units $units, expected 1ps and 1 fF" }
      dict set library $mode $corner $kind [view_arcs $arcs $kind]
      dict set pin_capacitance $mode $corner $kind $capacitances
      puts "views: $name read, [dict size [dict get $library $mode $corner $kind]] arcs"
    }
  }
}

# Compare the views with the block, one mode at a time
# Table variables take the slews and loads that the block session had at the same port.
# Each view's output tables are read at the whole load on the output, which a parent's timer sums from
# the view's pin capacitance (the wire and pins inside the block) and its own load.
# Setup and hold are held against both views, since each carries them.
proc compare {mode corner} {
  upvar #0 library library out_dir out_dir tolerance tolerance tolerance_share tolerance_share values values \
    pin_capacitance pin_capacitance
  set path $out_dir/block_${mode}_$corner.txt
  if {![file exists $path]} { fail "$mode $corner: the block session wrote no table" session; return }
  set channel [open $path]
  set rows [split [string trim [read $channel]] \n]
  close $channel
  if {[lindex $rows end 0] ne "end" || [lindex $rows end 1] != [llength $rows] - 1} { fail "$mode $corner: block table cut short" session; return }
  set compared 0
  set worst {}
  set block_keys {}
  foreach row [lrange $rows 0 end-1] {
    lassign $row kind port related edge rf value first second
    set key [list $kind $port $related $edge $rf]
    dict set block_keys $key 1
    set limit [expr {max($tolerance, $tolerance_share * abs($value))}]
    foreach view_kind [expr {$kind in {setup hold} ? {late early} : $kind}] {
      set view [dict get $library $mode $corner $view_kind]
      set label [expr {$view_kind eq "early" ? "early view" : "view"}]
      if {![dict exists $view $key]} {
        fail [format "%s %s: no %s arc %s from %s %s for %s data in the %s (block %.1f ps)" $mode $corner $kind $port $related $edge $rf $label $value] missing
        continue
      }
      if {$kind in {setup hold}} {
        set conditions [dict create related_pin_transition $first constrained_pin_transition $second]
      } else {
        set capacitances [dict get $pin_capacitance $mode $corner $view_kind]
        if {![dict exists $capacitances $port]} { fail "$mode $corner: output $port has no capacitance in the $label" missing; continue }
        set load [expr {$second + [dict get $capacitances $port]}]
        set conditions [dict create input_net_transition $first related_pin_transition $first total_output_net_capacitance $load]
      }
      if {[catch {table_value [dict get $view $key] $conditions} view_value]} { fail "$mode $corner: $key: $view_value" session; continue }
      if {$view_kind eq "late"} { dict set values $mode $corner $key $view_value }
      set difference [expr {$view_value - $value}]
      if {![dict exists $worst $kind] || abs($difference) > abs([dict get $worst $kind])} { dict set worst $kind $difference }
      if {abs($difference) > $limit} {
        fail [format "%s %s: %s %s %s %s %s: %s %.1f ps, block %.1f ps, off by %+.1f ps" $mode $corner $kind $port $related $edge $rf $label $view_value $value $difference] off
      }
      incr compared
    }
  }
  foreach view_kind {late early} {
    dict for {key table} [dict get $library $mode $corner $view_kind] {
      if {![dict exists $block_keys $key]} {
        fail "$mode $corner: the [expr {$view_kind eq "early" ? "early view" : "view"}] has a [lindex $key 0] arc [lrange $key 1 end] that the block lacks" extra
      }
    }
  }
  set largest [lmap kind {setup hold late early} {
    expr {[dict exists $worst $kind] ? [format "%s %+.1f" $kind [dict get $worst $kind]] : "$kind none"}
  }]
  puts [format "views: %s %s: %d arcs compared, largest difference (ps) %s" $mode $corner $compared [join $largest {, }]]
}

set failed [wait_sessions func $func_sessions]
lappend failed {*}[wait_sessions shift $shift_sessions]

finish_handoff
foreach mode $modes {
  foreach corner $corners { compare $mode $corner }
}
if {[llength $failed]} { fail "block sessions failed: [join $failed {, }] (logs in $out_dir)" session }

# Check that each corner's view is its own
set highest 0.0
foreach mode $modes {
  if {![dict exists $values $mode SS] || ![dict exists $values $mode FF]} { fail "$mode: no clock-to-output values to set the corners apart" corner; continue }
  set outputs 0
  set mode_highest 0.0
  dict for {key slow} [dict get $values $mode SS] {
    if {[lindex $key 0] ne "late" || ![dict exists $values $mode FF $key]} continue
    set share [expr {[dict get $values $mode FF $key] / $slow}]
    set mode_highest [expr {max($mode_highest, $share)}]
    incr outputs
    if {$share > $fast_share} { fail [format "%s: FF clock-to-output %s is %.0f%% of SS" $mode [lrange $key 1 end] [expr {100 * $share}]] corner }
  }
  if {!$outputs} { fail "$mode: no output arc found in both SS and FF" corner }
  set highest [expr {max($highest, $mode_highest)}]
  puts [format "views: %s: FF clock-to-output at most %.0f%% of SS over %d arcs" $mode [expr {100 * $mode_highest}] $outputs]
}

if {[llength $failures]} {
  set report [open $out_dir/mismatches.txt w]
  puts $report [join $failures \n]
  close $report
  set labels {LEF "in the LEF" session "in the sessions" missing "arcs missing from a view" off "arcs off" \
    extra "arcs that the block lacks" corner "in the corner order" handoff "in the hand-off constraints"}
  set counts [lmap {kind count} $kinds { string cat $count " " [dict get $labels $kind] }]
  puts "views: FAIL [llength $failures] problems ([join $counts {, }]), listed in $out_dir/mismatches.txt"
  exit 1
}
puts [format "views: PASS LEF with %d signal pins, 12 Liberty views within %.0f ps or %.0f%%, FF clock-to-output at most %.0f%% of SS, %d hand-off SDC files read alone as sign-off reads them" \
  $signal_count $tolerance [expr {100 * $tolerance_share}] [expr {100 * $highest}] [llength $handoff_entries]]
exit 0
