# Macro placement of ratid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] outline.tcl]
set outline [read_outline]
dict with outline {}

# Geometry of the groups
# A facing pair puts an MY macro and an R0 macro around a pin channel whose rows, once the halos are
# cut away, are still 14 um wide, so the buffers there get taps. Backs of neighbouring pairs meet
# across a gap that the halos keep free of rows.
set halo 1.08
set channel [expr {14.04 + 2 * $halo}]
set back_gap [expr {2 * $halo}]
set x_grid 0.054
set y_grid 2.16

proc snap_down {value grid} { expr {floor($value / $grid + 1e-6) * $grid} }
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-6) * $grid} }

# Find macros by master
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found [$inst getName] }
  }
  lsort -dictionary $found
}
proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Eight narrow capture banks in 3.0, four wide ones in the derivative
set capture_master fakeram_256x64
set capture_banks [macros_of fakeram_256x64]
if {![llength $capture_banks]} {
  set capture_master fakeram_256x128
  set capture_banks [macros_of fakeram_256x128]
}
set bin_memories [macros_of fakeregfile_128x64]
lassign [master_size $capture_master] bank_width bank_height
lassign [master_size fakeregfile_128x64] bin_width bin_height
puts "macros: [llength $capture_banks] capture banks ($capture_master), [llength $bin_memories] bin memories"

# Capture banks against the top edge
# In the L, two blocks of facing pairs stand against the top edge and the notch, two macros high, with
# sets A and B (in name order) one block each. Stacked banks keep two halos apart: abutted, the lower
# bank's top pins had no room for their wires. A wide bank takes the place of a stack of two narrow
# ones, one set to each pair. The rectangle is too low for stacks, so its eight banks stand in one row
# under the top edge, set A on the left and set B on the right of a corridor in the middle, where the
# ingest logic sits below the capture pins.
set pair_width [expr {2 * $bank_width + $channel}]
set block_width [expr {2 * $pair_width + $back_gap}]
set top_edge [snap_down [expr {$die_height - $margin - $halo}] $y_grid]
if {$shape eq "rectangle"} {
  set stack_rows 1
  set bottom_row [snap_down [expr {$die_height - $margin - $halo - $bank_height}] $y_grid]
  set block_lefts [list [expr {$margin + $halo}] \
    [snap_down [expr {$die_width - $margin - $halo - $block_width}] $x_grid]]
  puts [format "macros: capture corridor %.3f um wide between the blocks" \
    [expr {[lindex $block_lefts 1] - [lindex $block_lefts 0] - $block_width - 2 * $halo}]]
} else {
  set stack_gap [expr {2 * $halo}]
  set stack_rows [expr {[llength $capture_banks] / 4}]
  set right_edge [snap_down [expr {$notch_x - $margin - $halo}] $x_grid]
  set bottom_row [snap_down [expr {$top_edge - $stack_rows * $bank_height - ($stack_rows - 1) * $stack_gap}] $y_grid]
  set block_lefts [list [snap_down [expr {$right_edge - $block_width}] $x_grid]]
}
set index 0
foreach block_left $block_lefts {
  foreach pair {0 1} {
    set left_x [expr {$block_left + $pair * ($pair_width + $back_gap)}]
    set right_x [snap_up [expr {$left_x + $bank_width + $channel}] $x_grid]
    foreach row [lrange {0 1} 0 [expr {$stack_rows - 1}]] {
      set y [expr {$bottom_row + $row * ($bank_height + 2 * $halo)}]
      place_macro -macro_name [lindex $capture_banks $index] -location [list $left_x $y] -orientation MY -exact
      place_macro -macro_name [lindex $capture_banks [expr {$index + 1}]] -location [list $right_x $y] -orientation R0 -exact
      incr index 2
    }
  }
}

# Bin memories along the bottom edge from the left corner
# The router reaches the memories' 24 nm pins only from some offsets to the M5 tracks (pitch 0.048 um,
# offset 0.012 um). Pairs therefore start on a multiple of 0.432 um, the common multiple of that pitch
# and the site width, and the R0 memory of a pair sits 0.108 um past such a multiple, which puts its
# pin edge on a track. Memories half a track off left hundreds of spacing faults at their pins.
set track_grid 0.432
set track_offset 0.108
set right_offset [expr {$track_grid * ceil(($bin_width + $channel - $track_offset) / $track_grid - 1e-6) + $track_offset}]
set bin_step [expr {$track_grid * ceil(($right_offset + $bin_width + $back_gap) / $track_grid - 1e-6)}]
set pair_x [expr {$track_grid * ceil(($margin + $halo) / $track_grid - 1e-6)}]
set y [snap_up [expr {$margin + $halo}] $y_grid]
foreach {left right} $bin_memories {
  place_macro -macro_name $left -location [list $pair_x $y] -orientation MY -exact
  place_macro -macro_name $right -location [list [expr {$pair_x + $right_offset}] $y] -orientation R0 -exact
  set pair_x [expr {$pair_x + $bin_step}]
}
puts [format "macros: bin memory pairs every %.3f um with %.3f um pin channels" $bin_step [expr {$right_offset - $bin_width}]]

# Fix macros
foreach name [concat $capture_banks $bin_memories] {
  [$block findInst $name] setPlacementStatus FIRM
}
