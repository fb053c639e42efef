# Picture of the metal-only fix: the changed nets and their cells

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Read the changed nets and the spares used
set changed {}
set file [open $::env(PICTURE_NETS)]
foreach name [split [string trim [read $file]] "\n"] { dict set changed $name 1 }
close $file
set file [open $::env(PICTURE_USED)]
set used [split [string trim [read $file]] "\n"]
close $file

# Keep the changed nets' wires, their cells and the ring clusters
set keep {}
dict for {name flag} $changed {
  foreach iterm [[$block findNet $name] getITerms] { dict set keep [$iterm getInst] 1 }
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
  if {![dict exists $changed [$net getName]] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
foreach inst [$block getInsts] {
  if {[dict exists $keep $inst] || [string match spare_ring* [$inst getName]]} continue
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}

# Frame the spares used with some room
set x_min ""
foreach name $used {
  set box [[$block findInst $name] getBBox]
  if {$x_min eq "" || [$box xMin] < $x_min} { set x_min [$box xMin] }
  if {![info exists y_min] || [$box yMin] < $y_min} { set y_min [$box yMin] }
  if {![info exists x_max] || [$box xMax] > $x_max} { set x_max [$box xMax] }
  if {![info exists y_max] || [$box yMax] > $y_max} { set y_max [$box yMax] }
}
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [expr {$x_min - 6 * $dbu}] [expr {$y_min - 5 * $dbu}] [expr {$x_max + 6 * $dbu}] [expr {$y_max + 5 * $dbu}]] {
  expr {$value / double($dbu)}
}]
save_image -area $area -resolution 0.01 -display_option {Layers/M8 false} -display_option {Layers/M9 false} $::env(PICTURE_PNG)
puts "picture: [dict size $keep] cells of [dict size $changed] changed nets, area $area, $::env(PICTURE_PNG)"
