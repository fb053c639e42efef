# Pin placement of ratid

source [file join [file dirname [info script]] outline.tcl]
set outline [read_outline]
dict with outline {}

# Expand a bus into its bits, lowest first
proc bits {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} { lappend names "${name}\[$i\]" }
  return $names
}

# Spread pins evenly along an edge, as {name side position edge}
proc spread {names from to edge side} {
  set step [expr {double($to - $from) / [llength $names]}]
  set position [expr {$from + $step / 2}]
  set spots {}
  foreach name $names {
    lappend spots $name $side $position $edge
    set position [expr {$position + $step}]
  }
  return $spots
}

set capture_pins [concat core_clk cap_clk cap_valid cap_ready [bits cap_header 32] [bits cap_data 128]]
set spots {}
if {$shape eq "rectangle"} {
  # Capture port and its clocks on the top edge, over the corridor between the capture blocks
  # Pins are handed out from the middle outwards, alternating between the two sides, so the clocks and
  # the control bits sit next to the ingest logic in the corridor.
  set pitch 0.288
  set middle [expr {$die_width / 2}]
  set index 0
  foreach name $capture_pins {
    set offset [expr {($index / 2 + 0.5) * $pitch}]
    lappend spots $name down [expr {$index % 2 ? $middle + $offset : $middle - $offset}] $die_height
    incr index
  }

  # Result port and ring on the bottom edge, to the right of the bin memories
  lappend spots {*}[spread [concat [bits res_data 64] res_valid res_ready] \
    [expr {0.80 * $die_width}] [expr {0.93 * $die_width}] 0 up]
  lappend spots {*}[spread {ring_clk ring_din ring_shift ring_update ring_dout} \
    [expr {0.94 * $die_width}] [expr {$die_width - $margin}] 0 up]
} else {
  # Capture port and its clocks on the notch's inner edges
  # Pins are handed out by distance from the inner corner, alternating between the two edges, so the
  # clocks and the control bits sit next to the ingest logic below the corner.
  set vertical_length [expr {$die_height - $margin - $notch_y}]
  set horizontal_length [expr {$die_width - $margin - $notch_x}]
  set pitch [expr {($vertical_length + $horizontal_length) / [llength $capture_pins]}]
  set horizontal_next [expr {$pitch / 2}]
  set vertical_next [expr {$pitch * 1.5}]
  foreach name $capture_pins {
    set horizontal_free [expr {$horizontal_next < $horizontal_length}]
    set vertical_free [expr {$vertical_next < $vertical_length}]
    if {$horizontal_free && (!$vertical_free || $horizontal_next <= $vertical_next)} {
      lappend spots $name down [expr {$notch_x + $horizontal_next}] $notch_y
      set horizontal_next [expr {$horizontal_next + $pitch}]
    } else {
      lappend spots $name left [expr {$notch_y + $vertical_next}] $notch_x
      set vertical_next [expr {$vertical_next + $pitch}]
    }
  }

  # Result port below the scorer, ring at the lower right corner
  lappend spots {*}[spread [concat [bits res_data 64] res_valid res_ready] \
    [expr {0.68 * $die_width}] [expr {0.90 * $die_width}] 0 up]
  lappend spots {*}[spread {ring_clk ring_din ring_shift ring_update ring_dout} \
    [expr {0.91 * $die_width}] [expr {$die_width - $margin}] 0 up]
}

# Resets and test pins on the left edge
set test_pins {core_rst_n cap_rst_n ring_rst_n scan_clk scan_mode scan_en}
for {set i 15} {$i >= 0} {incr i -1} {
  lappend test_pins "scan_in\[$i\]" "scan_out\[$i\]"
}
lappend spots {*}[spread $test_pins $margin [expr {$die_height - $margin}] 0 right]

# Place pins on M4 and M5 tracks (offset 0.012 um, pitch 0.048 um)
# Each shape reaches 0.2 um from its edge into the block, on the side named.
set length 0.2
set width 0.024
foreach {name side position edge} $spots {
  set position [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
  switch $side {
    right { place_pin -pin_name $name -layer M4 -pin_size [list $length $width] -location [list [expr {$edge + $length / 2}] $position] }
    left  { place_pin -pin_name $name -layer M4 -pin_size [list $length $width] -location [list [expr {$edge - $length / 2}] $position] }
    up    { place_pin -pin_name $name -layer M5 -pin_size [list $width $length] -location [list $position [expr {$edge + $length / 2}]] }
    down  { place_pin -pin_name $name -layer M5 -pin_size [list $width $length] -location [list $position [expr {$edge - $length / 2}]] }
  }
}
puts "pins: [expr {[llength $spots] / 4}] placed, capture pitch [format %.3f $pitch] um"
