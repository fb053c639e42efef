# Hold buffers of a saved layout
# HOLD_SOURCE names the database, HOLD_LIST the file of instance names written.

read_db $::env(HOLD_SOURCE)
set names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} { lappend names [$inst getName] }
}
set stream [open $::env(HOLD_LIST) w]
puts $stream [join [lsort $names] \n]
close $stream
puts "hold_cells: [llength $names] in $::env(HOLD_SOURCE)"
