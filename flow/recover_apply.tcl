# Threshold-voltage changes applied to the routed ratid
#
# Swaps each listed cell for its master of another flavour. The flavours share one footprint and pin
# shapes, so no wire changes. Input: ECO_IN, ECO_OUT (databases), ECO_RECOVER_LIST (cell, old and new
# master).

proc stop {message} {
  puts "recover: FAIL $message"
  exit 1
}

read_db $::env(ECO_IN)
set block [ord::get_db_block]
set db [ord::get_db]

# Swap the masters
# A port's own buffer is dont_touch and keeps its master.
set count 0
set kept 0
set channel [open $::env(ECO_RECOVER_LIST)]
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
  if {$inst eq "NULL"} { stop "$name is not in the layout" }
  if {[[$inst getMaster] getName] ne $old} { stop "$name is [[$inst getMaster] getName], not $old" }
  if {[$inst isDoNotTouch]} { incr kept; continue }
  set master [$db findMaster $new]
  if {$master eq "NULL"} { stop "no master $new" }
  if {[$master getWidth] != [[$inst getMaster] getWidth] || [$master getHeight] != [[$inst getMaster] getHeight]} {
    stop "$new and $old differ in size"
  }
  if {![$inst swapMaster $master]} { stop "$name could not take $new" }
  incr count
}
close $channel
write_db $::env(ECO_OUT)
puts "recover: $count cells changed flavour, $kept dont_touch cells kept, wrote $::env(ECO_OUT)"
