# Placed netlist with scan

set platform $::env(FLOW_HOME)/platforms/asap7
set def [expr {[info exists ::env(PLACED_DEF)] ? $::env(PLACED_DEF) : "build/ratid/placed.def"}]
set netlist [expr {[info exists ::env(PLACED_NETLIST)] ? $::env(PLACED_NETLIST) : "build/checks/placed.v"}]

# Read views and layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $def

# Write the stitched netlist
file mkdir [file dirname $netlist]
write_verilog $netlist
puts "placed-netlist: $def written as $netlist"
