# Picture of the routed layout of ratid

set platform $::env(FLOW_HOME)/platforms/asap7

# Read views and layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(PICTURE_DEF)

# Leave out the supply straps, which would hide the signal wires
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
  }
}

# Draw without fill cells
save_image -resolution 0.25 -display_option {Layers/M8 false} $::env(PICTURE_PNG)
puts "picture: $::env(PICTURE_PNG)"
