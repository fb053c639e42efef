# Abstract of ratid

source [file join [file dirname [info script]] outline.tcl]
read_db $::env(RESULTS_DIR)/6_final.odb
set outline [read_outline]
dict with outline {}
set lef $::env(VIEW_LEF)
set tech [ord::get_db_tech]

# Write the abstract with every used layer closed over the die
write_abstract_lef -bloat_occupied_layers $lef.full

# Cut the notch out of the obstructions
# The notch holds the neighbouring block and is outside this one, so each obstruction rectangle that
# reaches into it is split into the parts below the notch and left of it.
proc cut_notch {x1 y1 x2 y2 notch_x notch_y} {
  if {$x2 <= $notch_x || $y2 <= $notch_y} { return [list [list $x1 $y1 $x2 $y2]] }
  set parts {}
  if {$y1 < $notch_y} { lappend parts [list $x1 $y1 $x2 $notch_y] }
  if {$x1 < $notch_x} { lappend parts [list $x1 [expr {max($y1, $notch_y)}] $notch_x $y2] }
  return $parts
}

# Leave M8 and up out of the obstructions
# The block uses M8 for its supply pins alone, and the parent routes M8 and up over it. Closed as an
# occupied layer, M8 would shut the parent out of the whole block and cover the supply pins.
set parent_level [[$tech findLayer M8] getNumber]

set input [open $lef.full]
set output [open $lef w]
set in_obs 0
set cut 0
set dropped {}
while {[gets $input line] >= 0} {
  # Leave out the writer's stamp, which names the tool and its build
  if {[string match "# generated-by:*" $line]} continue
  if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
  if {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set layer_line $line
    set layer_written 0
    set skip [expr {[[$tech findLayer $layer] getNumber] >= $parent_level}]
    if {$skip} { lappend dropped $layer }
    continue
  }
  if {$in_obs && [regexp {^(\s*)RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;} $line -> indent x1 y1 x2 y2]} {
    if {$skip} continue
    set parts [cut_notch $x1 $y1 $x2 $y2 $notch_x $notch_y]
    if {[llength $parts] != 1 || [lindex $parts 0] ne [list $x1 $y1 $x2 $y2]} { incr cut }

    # Write the layer only ahead of a rectangle that remains
    foreach part $parts {
      if {!$layer_written} {
        puts $output $layer_line
        set layer_written 1
      }
      puts $output [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent {*}$part]
    }
    continue
  }
  if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0 }
  if {$in_obs && ![regexp {^\s*OBS\s*$} $line]} { error "abstract: obstruction line not handled: $line" }
  puts $output $line
}
close $input
close $output
file delete $lef.full
puts "views: $lef, $cut obstruction rectangles cut at the notch from ($notch_x, $notch_y),\
  obstructions left out on [expr {[llength $dropped] ? [lsort -unique $dropped] : "no layer"}]"
