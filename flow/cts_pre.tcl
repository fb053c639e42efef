# Before the clock tree of ratid

# Price clock wires as M5
# The platform's clock wire estimate is about 51 ohm/um, more than twice what the trunks see on M5.
set_wire_rc -clock -layer M5

# Take the memories off the clock
# The tree builder would put the 28 memory clock pins on a tree of their own, clocked well before the
# registers. They are hung on the register tree after it is built, with an advance chosen for hold.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {clk rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend ::macro_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $::macro_clock_pins] memory clock pins taken off the clock"

# Hold the spare cells in place in the rectangle
# In its first layout the clock tree stage moved a fill cluster's spare flop 12.6 um from its cluster,
# against the plan's 8 um. 3.0's and the wide derivative's released layouts keep their spares free.
if {[info exists ::env(SPARE_LOCK)] && $::env(SPARE_LOCK)} {
  set locked 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setPlacementStatus LOCKED; incr locked }
  }
  puts "cts: $locked spare cells locked"
}
