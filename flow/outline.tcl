# Outline of ratid as laid down by the floorplan

# Read die, core margin and notch from the database
# The notch is the one placement blockage that reaches the die's upper right corner.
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
  if {$notch eq ""} { error "outline: no notch blockage found" }
  dict create \
    die_width [expr {[$die xMax] / $dbu}] die_height [expr {[$die yMax] / $dbu}] \
    margin [expr {([$core xMin] - [$die xMin]) / $dbu}] \
    notch_x [expr {[$notch xMin] / $dbu}] notch_y [expr {[$notch yMin] / $dbu}]
}
