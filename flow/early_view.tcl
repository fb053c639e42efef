# Early timing view of ratid
#
# The model writer gives each output one clock-to-output arc per clock edge, taken from the latest
# path to the port, and nothing for the earliest. The early view is the writer's view with each
# output's delay and transition tables filled from the block's own earliest arrivals and slews, timed
# at each load of the table's axis, so that a parent that reads it with read_liberty -min times hold
# at the block's outputs from the shortest paths. Everything else is the writer's.
#
# The axis counts the whole load on the output: the view's pin capacitance (the wire and pins inside
# the block) and the parent's load. A load below the pin capacitance cannot occur; those points
# continue the line through the first two that can.

proc early_ps {seconds} { sta::time_sta_ui $seconds }

# Output pins of a view with the line numbers of their clock-to-output tables
# Returns {pin {capacitance C arcs {{related type} {table {line axis}} ...}}}
proc early_view_tables {lines} {
  set pins {}
  set pin ""
  set depth 0
  set number -1
  foreach line $lines {
    incr number
    set text [string trim $line]
    if {[regexp {^pin\("([^"]+)"\)\s*\{$} $text -> name]} {
      set pin $name
      set pin_depth $depth
      set output 0
      set capacitance ""
    } elseif {$pin ne "" && [regexp {^direction : (\w+);$} $text -> direction]} {
      set output [expr {$direction eq "output"}]
      if {$output} { dict set pins $pin [dict create capacitance "" arcs {}] }
    } elseif {$pin ne "" && $output && [regexp {^capacitance : ([-0-9.eE]+);$} $text -> value]} {
      dict set pins $pin capacitance $value
    } elseif {$pin ne "" && $output && $text eq "timing() \{"} {
      set related ""
      set type ""
      set tables {}
    } elseif {$pin ne "" && $output && [regexp {^related_pin : "([^"]+)";$} $text -> value]} {
      set related $value
    } elseif {$pin ne "" && $output && [regexp {^timing_type : (\w+);$} $text -> value]} {
      set type $value
    } elseif {$pin ne "" && $output && [regexp {^(cell_rise|cell_fall|rise_transition|fall_transition)\(\w+\)\s*\{$} $text -> table]} {
      set current $table
    } elseif {$pin ne "" && $output && [regexp {^index_1\("([^"]+)"\);$} $text -> axis]} {
      set current_axis [lmap value [split $axis ,] { string trim $value }]
    } elseif {$pin ne "" && $output && [regexp {^values\("([^"]+)"\);$} $text]} {
      dict set tables $current [list $number $current_axis]
    }
    if {[string match "*\{" $text]} { incr depth }
    if {$text eq "\}"} {
      incr depth -1
      if {$pin ne "" && $output && [info exists tables] && [llength $tables] && $depth == $pin_depth + 1} {
        if {$type ni {rising_edge falling_edge}} { error "early view: $pin has a $type arc" }
        dict set pins $pin arcs [list $related $type] $tables
        set tables {}
      }
      if {$pin ne "" && $depth == $pin_depth} { set pin "" }
    }
  }
  return $pins
}

# Earliest arrival at each output for each clock edge and output edge, with the earliest slews
# Returns {port {{related type rf} arrival ...} slew_rise S slew_fall S}
proc early_arrivals {ports} {
  set found {}
  foreach port $ports {
    set name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    set row {}
    foreach rf {rise fall} {
      set paths [$vertex path_iterator $rf min]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[get_property [[$path start_path] pin] is_port]} continue
        if {![regexp {^\S+ \S+ [\^v](?:min|max) (\S+) ([\^v]) } [$path tag] -> clock mark]} {
          $paths finish
          error "early view: unread path tag at $name: [$path tag]"
        }
        set clock [sta::find_clock $clock]
        set related [get_full_name [lindex [get_property $clock sources] 0]]
        set type [expr {$mark eq "^" ? "rising_edge" : "falling_edge"}]
        set value [expr {[early_ps [$path arrival]] - [early_ps [$clock time [expr {$mark eq "^" ? "rise" : "fall"}]]]}]
        set key [list $related $type $rf]
        if {![dict exists $row $key] || $value < [dict get $row $key]} { dict set row $key $value }
      }
      $paths finish
      # The property is in the user's time unit already
      dict set row slew_$rf [get_property $port slew_min_$rf]
    }
    dict set found $name $row
  }
  return $found
}

# Write the early view next to the writer's view
# spef: the parasitics, read again after each change of the port loads
proc write_early_view {late_path early_path library spef} {
  set channel [open $late_path]
  set lines [split [read $channel] \n]
  close $channel
  set pins [early_view_tables $lines]
  if {![dict size $pins]} { error "early view: no output pins in $late_path" }

  # Loads to time at, for each port: the points of its axes less the pin capacitance
  set points {}
  set most 0
  dict for {pin row} $pins {
    set capacitance [dict get $row capacitance]
    if {$capacitance eq ""} { error "early view: $pin has no capacitance" }
    set axis {}
    dict for {arc tables} [dict get $row arcs] {
      foreach table {cell_rise cell_fall rise_transition fall_transition} {
        if {![dict exists $tables $table]} { error "early view: $pin $arc has no $table table" }
        lappend axis {*}[lindex [dict get $tables $table] 1]
      }
    }
    set axis [lsort -real -unique $axis]
    dict set points $pin $axis
    set most [expr {max($most, [llength $axis])}]
  }

  # Time the block once for each point of the axes
  set timed {}
  for {set k 0} {$k < $most} {incr k} {
    dict for {pin axis} $points {
      set total [lindex $axis [expr {min($k, [llength $axis] - 1)}]]
      set outside [expr {$total - [dict get $pins $pin capacitance]}]
      set_load [expr {max($outside, 0.0)}] [get_ports $pin]
    }
    read_spef $spef
    sta::worst_slack_cmd min
    set arrivals [early_arrivals [get_ports [dict keys $points]]]
    dict for {pin axis} $points {
      if {$k >= [llength $axis]} continue
      set total [lindex $axis $k]
      if {$total < [dict get $pins $pin capacitance]} continue
      dict set timed $pin $total [dict get $arrivals $pin]
    }
  }
  set_load 0 [all_outputs]
  read_spef $spef

  # Fill each table from the timed points, continuing the line below the pin capacitance
  set replaced 0
  dict for {pin row} $pins {
    if {![dict exists $timed $pin]} { error "early view: no load on $pin reaches its pin capacitance" }
    set loads [lsort -real [dict keys [dict get $timed $pin]]]
    dict for {arc tables} [dict get $row arcs] {
      lassign $arc related type
      dict for {table entry} $tables {
        lassign $entry number axis
        set rf [expr {$table in {cell_rise rise_transition} ? "rise" : "fall"}]
        set samples {}
        foreach load $loads {
          set values [dict get $timed $pin $load]
          if {[string match cell_* $table]} {
            if {![dict exists $values [list $related $type $rf]]} {
              error "early view: no earliest $rf arrival at $pin from $related $type"
            }
            lappend samples $load [dict get $values [list $related $type $rf]]
          } else {
            lappend samples $load [dict get $values slew_$rf]
          }
        }
        set values [lmap load $axis { early_line $samples $load }]
        set indent [lindex [regexp -inline {^\s*} [lindex $lines $number]] 0]
        lset lines $number "${indent}values(\"[join [lmap value $values { format %.5f $value }] ,]\");"
        incr replaced
      }
    }
  }

  # Check that each arc the block has at an output is in the view
  set view_arcs 0
  dict for {pin row} $pins { incr view_arcs [expr {[dict size [dict get $row arcs]] * 2}] }
  set block_arcs 0
  foreach pin [dict keys $timed] {
    set values [dict get $timed $pin [lindex [dict keys [dict get $timed $pin]] 0]]
    dict for {key value} $values {
      if {[string match slew_* $key]} continue
      lassign $key related type rf
      if {![dict exists $pins $pin arcs [list $related $type]]} {
        error "early view: $pin has an earliest arrival from $related $type that the writer's view lacks"
      }
      incr block_arcs
    }
  }

  # Rename the library and say how the file was made
  set text [join $lines \n]
  set named [regsub {library\s*\(\s*"?[^")]+"?\s*\)} $text "library ($library)" text]
  if {$named != 1} { error "early view: no library group in $late_path" }
  set header "/* Early view of ratid, generated by flow/early_view.tcl from [file tail $late_path]:\n\
   clock-to-output delays and transitions are the block's earliest, timed at each load of the axes. */\n"
  set channel [open $early_path w]
  puts -nonewline $channel $header$text
  close $channel
  puts "views: early view $early_path, $replaced tables of [dict size $pins] outputs, $block_arcs earliest arcs"
}

# A value on the line through timed points {load value ...}, between or beyond them
proc early_line {samples load} {
  set loads [lmap {x y} $samples { set x }]
  set values [lmap {x y} $samples { set y }]
  if {[llength $loads] == 1} { return [lindex $values 0] }
  set i 0
  while {$i < [llength $loads] - 2 && $load > [lindex $loads $i+1]} { incr i }
  lassign [lrange $loads $i $i+1] x0 x1
  lassign [lrange $values $i $i+1] y0 y1
  expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}
}
