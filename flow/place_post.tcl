# After global placement of ratid

source [file join [file dirname [info script]] outline.tcl]
set outline [read_outline]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set notch_x [expr {round([dict get $outline notch_x] * $dbu)}]
set notch_y [expr {round([dict get $outline notch_y] * $dbu)}]

# Pull cells out of the notch
# The placer treats the notch's blockage as dense, not closed, so cells tied to the capture pins can
# end up inside it. Each is moved to the nearer of the notch's two inner edges.
set moved 0
foreach inst [$block getInsts] {
  if {[$inst isFixed]} continue
  set box [$inst getBBox]
  if {[$box xMax] <= $notch_x || [$box yMax] <= $notch_y} continue
  lassign [$inst getLocation] x y
  set left [expr {[$box xMax] - $notch_x}]
  set down [expr {[$box yMax] - $notch_y}]
  if {$left <= $down} {
    $inst setLocation [expr {$x - $left}] $y
  } else {
    $inst setLocation $x [expr {$y - $down}]
  }
  incr moved
}
puts "place: $moved cells pulled out of the notch"

source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
