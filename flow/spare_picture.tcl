# Picture of the spare clusters of ratid: memories and spare cells alone on the routed outline

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Keep the memories and the spares; drop wires, straps and every other cell
foreach net [$block getNets] {
  foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set kept 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} { incr kept; continue }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
save_image -resolution 0.25 -display_option {Layers/M8 false} $::env(PICTURE_PNG)
puts "picture: $kept cells kept, $::env(PICTURE_PNG)"
