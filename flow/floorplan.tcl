# Outline, rows and notch of ratid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set design_area [expr {$cell_area + $macro_area}]
puts "floorplan: cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2"

# Snap a length down to a grid
proc snap {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

# Outline geometry
# The die is a 1.5:1 rectangle whose upper-right notch (40% of the width, 45% of the height) holds
# another block. The core keeps a margin of four rows from the die and from the notch.
set margin [expr {4 * $row_height}]
set target_utilization 0.53
set notch_width_share 0.40
set notch_height_share 0.45

proc l_outline {height} {
  upvar site_width site_width row_height row_height margin margin
  upvar notch_width_share notch_width_share notch_height_share notch_height_share
  set die_height [expr {[snap [expr {$height - 2 * $margin}] $row_height] + 2 * $margin}]
  set die_width [expr {[snap [expr {1.5 * $die_height - 2 * $margin}] $site_width] + 2 * $margin}]
  set notch_x [expr {$margin + [snap [expr {(1.0 - $notch_width_share) * $die_width - 2 * $margin}] $site_width] + $margin}]
  set notch_y [expr {$margin + [snap [expr {(1.0 - $notch_height_share) * $die_height - 2 * $margin}] $row_height] + $margin}]
  set core_width [expr {$die_width - 2 * $margin}]
  set core_height [expr {$die_height - 2 * $margin}]
  set core_l_area [expr {$core_width * $core_height - ($die_width - $notch_x) * ($die_height - $notch_y)}]
  list $die_width $die_height $notch_x $notch_y $core_l_area
}

# Take the rectangular slot of the derivative, the outline frozen with the RTL, or grow one by rows
# until utilization is at the target
# The slot is the largest die on the site and row grid inside the given width and height.
if {[info exists ::env(RATID_SLOT)] && $::env(RATID_SLOT) ne ""} {
  lassign $::env(RATID_SLOT) slot_width slot_height
  set die_height [expr {[snap [expr {$slot_height - 2 * $margin}] $row_height] + 2 * $margin}]
  set die_width [expr {[snap [expr {$slot_width - 2 * $margin}] $site_width] + 2 * $margin}]
  set core_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)}]
  puts [format "floorplan: slot %.3f x %.3f um, die %.3f x %.3f um (%.4f:1, %.1f um2), core %.1f um2, utilization %.1f%%" \
    $slot_width $slot_height $die_width $die_height [expr {$die_width / $die_height}] [expr {$die_width * $die_height}] \
    $core_area [expr {100.0 * $design_area / $core_area}]]
  initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
  source $::env(MAKE_TRACKS)
  return
}
if {[info exists ::env(FROZEN_DIE_HEIGHT)] && $::env(FROZEN_DIE_HEIGHT) ne ""} {
  lassign [l_outline $::env(FROZEN_DIE_HEIGHT)] die_width die_height notch_x notch_y core_l_area
} else {
  set height [expr {sqrt($design_area / $target_utilization / (1.5 * (1.0 - $notch_width_share * $notch_height_share))) * 0.97}]
  while 1 {
    lassign [l_outline $height] die_width die_height notch_x notch_y core_l_area
    if {$design_area / $core_l_area <= $target_utilization} break
    set height [expr {$height + $row_height}]
  }
}
puts [format "floorplan: die %.3f x %.3f um, notch from (%.3f, %.3f), core L %.1f um2, utilization %.1f%%" \
  $die_width $die_height $notch_x $notch_y $core_l_area [expr {100.0 * $design_area / $core_l_area}]]

# Make die, core and rows
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(MAKE_TRACKS)

# Shorten rows that reach into the notch
set notch_row_top [expr {round(($notch_y - $margin) * $dbu)}]
set row_end [expr {round(($notch_x - $margin) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $notch_row_top} continue
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites [expr {($row_end - [lindex $origin 0]) / [$site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

# Keep the notch free
# The routing obstructions start 0.1 um inside the notch. Flush with its edge, they broke the
# end-of-line spacing of every capture pin that ends there.
set notch_box [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
  [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
odb::dbBlockage_create $block {*}$notch_box
set pin_gap [expr {round(0.1 * $dbu)}]
set obstruction_box [list [expr {[lindex $notch_box 0] + $pin_gap}] [expr {[lindex $notch_box 1] + $pin_gap}] \
  {*}[lrange $notch_box 2 3]]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$obstruction_box
}
