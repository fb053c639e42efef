# Port budgets on the flow's own reference pins
#
# The committed reference file names the register clock pins nearest the mean clock arrival of the routed
# layout, which the flow is still building. The flow therefore chooses its own pins on the clock tree that
# it has, and reads the block's constraints from a copy of their folder in which the reference file names
# those pins. The layout thus follows its own tree and never the committed pins, and the committed file is
# written from the routed layout afterwards (make reference-pins).
# Sourced by flow/cts_post.tcl (in the router) and flow/eco_session.tcl (in OpenSTA).

set ::flow_reference_variables {core_clk ::ratid_core_reference cap_clk ::ratid_cap_reference
  ring_clk ::ratid_ring_reference scan_clk ::ratid_scan_reference}

# For each clock, the register clock pin whose early and late arrival lie nearest the registers' mean early
# and mean late arrival
# Hold timing counts a budget from the pin's early arrival and setup from its late one, and a pin deep
# behind a clock gate spreads the two further apart than the mean does (5.5 ps at FF), so both must match.
# arrival_command gives a pin's {early late} arrival, or "" where it has none. Memories, clock gates and
# spare flops are left out; the first pin by name wins a tie.
proc flow_reference_pick {clocks arrival_command} {
  set picks {}
  foreach clock $clocks {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      set cell [$pin instance]
      set name [get_full_name $pin]
      if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]] || [string match spare_* $name]} continue
      set arrival [{*}$arrival_command $pin]
      if {[llength $arrival] == 2} { lappend arrivals [list $name {*}$arrival] }
    }
    if {![llength $arrivals]} { error "flow_reference_pick: no register of $clock has a clock arrival" }
    set count [llength $arrivals]
    set early_mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals { lindex $item 1 }]] / $count}]
    set late_mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals { lindex $item 2 }]] / $count}]
    set best [lindex [lsort -real -index 0 [lmap item [lsort -index 0 $arrivals] {
      lassign $item name early late
      list [expr {max(abs($early - $early_mean), abs($late - $late_mean))}] $name
    }]] 0]
    dict set picks $clock [lindex $best 1]
    puts [format "flow references: %s: %s, %.1f ps from the mean early %.1f and late %.1f ps" $clock [lindex $best 1] \
      [lindex $best 0] $early_mean $late_mean]
  }
  return $picks
}

# The pin's rising clock arrival {early late} in the session's one corner
proc flow_reference_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} { return "" }
  list $early $late
}

# Copy the grade file's folder of constraints into out_dir with the picked pins in its reference file,
# and give the copy of the grade file
proc flow_constraints {grade picks out_dir} {
  set source_dir [file dirname [file normalize $grade]]
  set channel [open $grade]
  set text [read $channel]
  close $channel
  if {![regexp {source \[file join \[file dirname \[info script\]\] (\S+_references\.sdc)\]} $text -> reference]} {
    error "flow_constraints: $grade reads no reference file"
  }
  file delete -force $out_dir
  file mkdir $out_dir
  foreach path [glob -directory $source_dir *.sdc] { file copy $path $out_dir }
  set channel [open $out_dir/$reference]
  set lines [split [read $channel] \n]
  close $channel
  dict for {clock pin} $picks {
    set variable [dict get $::flow_reference_variables $clock]
    set found [lsearch -regexp $lines "^set [string map {: \\:} $variable] "]
    if {$found < 0} { error "flow_constraints: $reference sets no $variable" }
    lset lines $found [list set $variable $pin]
  }
  set channel [open $out_dir/$reference w]
  puts -nonewline $channel [join $lines \n]
  close $channel
  return $out_dir/[file tail $grade]
}
