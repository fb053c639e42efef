# Power grid clean-up of ratid

# Open M8 over the notch again
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M8"} { odb::dbObstruction_destroy $obstruction }
}
