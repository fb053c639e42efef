# Output port buffers of ratid
#
# Every output is driven by a buffer of its own that stands at its pin, so that the wire after the
# block's last cell is a few microns long. A parent then sees the port's slew and delay from that
# cell alone, and the timing views, which model the last cell's drive but not the resistance of a
# wire behind it, hold for any load. The flow's port buffers are placed where the wire is shortest,
# which put them next to their drivers, and the scan outputs had none: scan_out[2] ran 300 um from
# the last flop of its chain, with 41 fF and 104 ps of wire at the pin.
#
# Run after the scan stitch and before the resizer, which then repairs the longer wire ahead of each
# buffer. The detailed placer moves each buffer to the nearest free site.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set port_master [$db findMaster BUFx2_ASAP7_75t_R]
# The flow sources this inside a procedure, so what the procedures share is global.
set ::port_core [$block getCoreArea]
set ::port_die [$block getDieArea]
set outline [read_outline]
set ::port_notch_x [expr {round([dict get $outline notch_x] * $dbu)}]
set ::port_notch_y [expr {round([dict get $outline notch_y] * $dbu)}]
# Distance kept from the notch's inner edges, as from the core's
set ::port_inset [expr {[$::port_core xMin] - [$::port_die xMin]}]

proc port_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Place a cell just inside the core beside a pin on the given side
proc beside_pin {inst side x y} {
  upvar #0 port_core core port_notch_x notch_x port_notch_y notch_y port_inset inset
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set x [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  switch -- $side {
    left { set x [$core xMin] }
    right { set x [expr {[$core xMax] - $width}] }
    bottom { set y [$core yMin] }
    top { set y [expr {[$core yMax] - $height}] }
    notch-left { set x [expr {$notch_x - $inset - $width}] }
    notch-bottom { set y [expr {$notch_y - $inset - $height}] }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc pin_side {x y} {
  upvar #0 port_die die port_notch_x notch_x port_notch_y notch_y
  if {$x <= [$die xMin]} { return left }
  if {$y <= [$die yMin]} { return bottom }
  if {$x >= [$die xMax]} { return right }
  if {$y >= [$die yMax]} { return top }
  if {$x >= $notch_x - 1 && $x <= $notch_x + 1 && $y >= $notch_y} { return notch-left }
  if {$y >= $notch_y - 1 && $y <= $notch_y + 1 && $x >= $notch_x} { return notch-bottom }
  error "port buffers: pin at ($x, $y) lies on no edge"
}

set moved 0
set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL"} { error "port buffers: output $name is not connected" }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set touches {}
  foreach side_x [list [$box xMin] [$box xMax]] {
    foreach side_y [list [$box yMin] [$box yMax]] { lappend touches [list $side_x $side_y] }
  }
  set side ""
  foreach corner $touches {
    if {![catch {pin_side {*}$corner} found]} { set side $found; break }
  }
  if {$side eq ""} { error "port buffers: pin $name lies on no edge" }

  # A buffer that drives the port alone is the port's own and is moved; any other driver gets one
  set driver [port_driver $net]
  if {$driver eq ""} { error "port buffers: output $name has no driver" }
  set inst [$driver getInst]
  if {[string match BUF* [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 1} {
    beside_pin $inst $side $x $y
    incr moved
    continue
  }
  set tag [regsub -all {[^A-Za-z0-9]} $name _]
  set buffer [odb::dbInst_create $block $port_master "port_buffer_$tag"]
  set port_net [odb::dbNet_create $block "port_net_$tag"]
  $port_net setSigType SIGNAL
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  beside_pin $buffer $side $x $y
  incr added
}
global_connect
puts "port buffers: $moved output buffers moved to their pins, $added added"
