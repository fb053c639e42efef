# Damaged copy of the hand-off views

lassign $argv source target grade
if {![file isdirectory $source] || $target eq "" || $grade eq ""} {
  puts "damage: usage: tclsh scripts/damage_views.tcl VIEWS_DIR COPY_DIR FUNC_GRADE_SDC"
  exit 1
}

# Copy the LEF, Liberty and SDC files and link the large ones
file delete -force $target
file mkdir $target
foreach path [glob -directory $source *] {
  set name [file tail $path]
  if {[file extension $name] in {.lef .lib .sdc}} {
    file copy $path $target/$name
  } elseif {[file extension $name] in {.gds .v .spef}} {
    file link -symbolic $target/$name [file normalize $path]
  }
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# Move a pin's single M5 shape to M4 on the left edge
proc move_to_left {lef name edge y} {
  set text [read_text $lef]
  set start [string first "  PIN $name\n" $text]
  set end [string first "  END $name\n" $text $start]
  if {$start < 0 || $end < 0} { puts "damage: no pin $name in $lef"; exit 1 }
  set pin [string range $text $start $end]
  if {![regexp {LAYER M5 ;\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $pin -> x1 y1 x2 y2]} {
    puts "damage: $name is not a single M5 shape"
    exit 1
  }
  set top [format %.3f [expr {$y + 0.024}]]
  regsub {LAYER M5 ;(\s*)RECT[^;]*;} $pin "LAYER M4 ;\\1RECT 0 $y 0.2 $top ;" moved
  write_text $lef [string replace $text $start $end $moved]
  puts "damage: $name moved from M5 at ($x1, $y1) on the $edge edge to M4 at (0, $y) on the left edge"
}

# Move res_valid from the bottom edge, and in the rectangle cap_data[0] from the top edge
set lef $target/ratid.lef
move_to_left $lef res_valid bottom 40.012
if {[info exists ::env(RATID_VARIANT)] && $::env(RATID_VARIANT) eq "rect"} {
  move_to_left $lef {cap_data[0]} top 60.012
}

# Raise the setup of cap_data[127] against cap_clk by 20 ps in the func SS view
set lib $target/ratid_func_SS.lib
set text [read_text $lib]
set start [string first {pin("cap_data[127]")} $text]
foreach mark {"timing_type : setup_rising;" "values("} {
  if {$start >= 0} { set start [string first $mark $text $start] }
}
set end [string first ");" $text $start]
if {$start < 0 || $end < 0} { puts "damage: no setup table of cap_data\[127\] in $lib"; exit 1 }
set table [string range $text $start $end]
set raised [regsub -all {\-?[0-9]+(\.[0-9]+)?} [string range $table 7 end] {[format %.2f [expr {\0 + 20}]]}]
set raised "values([subst -nobackslashes -novariables $raised]"
write_text $lib [string replace $text $start $end $raised]
puts "damage: setup of cap_data\[127\] against cap_clk (data rising) raised by 20 ps in [file tail $lib]"

# Raise the early clock-to-output of res_valid (data rising) by 20 ps in the func SS early view
set lib $target/ratid_func_SS_early.lib
set text [read_text $lib]
set start [string first {pin("res_valid")} $text]
foreach mark {"timing_type : rising_edge;" "cell_rise(" "values("} {
  if {$start >= 0} { set start [string first $mark $text $start] }
}
set end [string first ");" $text $start]
if {$start < 0 || $end < 0} { puts "damage: no early clock-to-output table of res_valid in $lib"; exit 1 }
set table [string range $text $start $end]
set raised [regsub -all {\-?[0-9]+(\.[0-9]+)?} [string range $table 7 end] {[format %.2f [expr {\0 + 20}]]}]
set raised "values([subst -nobackslashes -novariables $raised]"
write_text $lib [string replace $text $start $end $raised]
puts "damage: early clock-to-output of res_valid from core_clk (data rising) raised by 20 ps in [file tail $lib]"

# Make the functional grade file read its mode file from the project's constraints folder
set path $target/$grade
if {![file exists $path]} { puts "damage: no $grade in $target"; exit 1 }
set text [read_text $path]
set line {source [file join [file dirname [info script]] ratid_func_mode.sdc]}
if {[string first $line $text] < 0} { puts "damage: $grade does not read ratid_func_mode.sdc from its folder"; exit 1 }
write_text $path [string map [list $line {source constraints/ratid_func_mode.sdc}] $text]
puts "damage: $grade reads constraints/ratid_func_mode.sdc"
