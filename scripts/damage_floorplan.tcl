# Damaged copy of the rectangle's placed layout

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(DAMAGE_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc stop {message} {
  puts "damage: FAIL $message"
  exit 1
}
proc um {value} {
  upvar #0 dbu dbu
  format %.3f [expr {double($value) / $dbu}]
}

# Find the memories in name order and the bins from the left
set banks {}
set bins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeram_* $master]} { lappend banks [list [$inst getName] $inst] }
  if {[string match fakeregfile_* $master]} { lappend bins [list [[$inst getBBox] xMin] $inst] }
}
if {[llength $banks] < 2 || [llength $bins] < 2} { stop "[llength $banks] capture banks and [llength $bins] bin memories" }
set banks [lmap entry [lsort -dictionary -index 0 $banks] { lindex $entry 1 }]
set bins [lmap entry [lsort -integer -index 0 $bins] { lindex $entry 1 }]

# Move the last capture bank two grid steps off the top row
set bank [lindex $banks end]
lassign [$bank getLocation] x y
set status [$bank getPlacementStatus]
$bank setPlacementStatus PLACED
$bank setLocation $x [expr {$y - round(4.32 * $dbu)}]
$bank setPlacementStatus $status
puts "damage: [$bank getName] moved from y [um $y] to [um [lindex [$bank getLocation] 1]]"

# Turn the second bin memory from the left
set memory [lindex $bins 1]
set orient [$memory getOrient]
set status [$memory getPlacementStatus]
$memory setPlacementStatus PLACED
$memory setOrient [expr {$orient eq "MY" ? "R0" : "MY"}]
$memory setPlacementStatus $status
puts "damage: [$memory getName] turned from $orient to [$memory getOrient]"

# Move a pin's shape to another edge
proc move_pin {name layer x1 y1 x2 y2} {
  upvar #0 block block tech tech
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { stop "no pin $name" }
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
  $bpin setPlacementStatus PLACED
  puts "damage: $name moved to $layer at ([um $x1], [um $y1])"
}
set length [expr {round(0.2 * $dbu)}]
set width [expr {round(0.024 * $dbu)}]
set track [expr {round(0.048 * $dbu)}]
set offset [expr {round(0.012 * $dbu)}]
set left_y [expr {$offset + ([$die yMax] / 2 / $track) * $track}]
move_pin {cap_data[0]} M4 0 [expr {$left_y - $width / 2}] $length [expr {$left_y + $width / 2}]
set top_x [expr {$offset + ([$die xMax] / 8 / $track) * $track}]
move_pin res_valid M5 [expr {$top_x - $width / 2}] [expr {[$die yMax] - $length}] [expr {$top_x + $width / 2}] [$die yMax]

# Stretch the die to the right by two grid steps and cut a notch from its upper right corner
set die_width [expr {[$die xMax] + round(4.32 * $dbu)}]
set die_height [$die yMax]
$block setDieArea [odb::new_Rect 0 0 $die_width $die_height]
set notch_x [expr {round(0.6 * $die_width / $dbu) * $dbu}]
set notch_y [expr {round(0.55 * $die_height / $dbu) * $dbu}]
odb::dbBlockage_create $block $notch_x $notch_y $die_width $die_height
puts "damage: die stretched to [um $die_width] x [um $die_height] um, notch blockage from ([um $notch_x], [um $notch_y])"

# Put a short row inside the first capture bank's keep-out
set bank [lindex $banks 0]
set box [$bank getBBox]
set row [lindex [$block getRows] 0]
set site [$row getSite]
set row_y [expr {[lindex [$row getOrigin] 1] + (([$box yMin] - [lindex [$row getOrigin] 1]) / [$site getHeight] - 3) * [$site getHeight]}]
odb::dbRow_create $block damage_keep_out $site [$box xMin] $row_y R0 HORIZONTAL 20 [$site getWidth]
puts "damage: row damage_keep_out at ([um [$box xMin]], [um $row_y]), [um [expr {[$box yMin] - $row_y}]] um under [$bank getName]"

write_def $::env(DAMAGE_OUT)
puts "damage: written to $::env(DAMAGE_OUT)"
