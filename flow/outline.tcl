# Outline of ratid as laid down by the floorplan

# Read die, core margin and notch from the database
# The notch is the one placement blockage that reaches the die's upper right corner. The rectangular
# derivative has none, and its notch is given as the die's upper right corner, so that the notch
# tests of the other scripts find nothing inside it.
proc read_outline {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set notch {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} { set notch $box }
  }
  set rectangle [expr {[info exists ::env(RATID_VARIANT)] && $::env(RATID_VARIANT) eq "rect"}]
  if {$rectangle && $notch ne ""} { error "outline: the rectangle has a notch blockage" }
  if {!$rectangle && $notch eq ""} { error "outline: no notch blockage found" }
  if {$rectangle} {
    set notch_x [expr {[$die xMax] / $dbu}]
    set notch_y [expr {[$die yMax] / $dbu}]
  } else {
    set notch_x [expr {[$notch xMin] / $dbu}]
    set notch_y [expr {[$notch yMin] / $dbu}]
  }
  dict create \
    shape [expr {$rectangle ? "rectangle" : "L"}] \
    die_width [expr {[$die xMax] / $dbu}] die_height [expr {[$die yMax] / $dbu}] \
    margin [expr {([$core xMin] - [$die xMin]) / $dbu}] \
    notch_x $notch_x notch_y $notch_y
}
