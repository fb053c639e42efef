# Scan flop swap of ratid

set block [ord::get_db_block]
set db [ord::get_db]

# Find or make the scan enable net
set scan_en_port [$block findBTerm scan_en]
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en
}

# Replace each plain flop by its scan twin
# DFFHQNx1 to x3 have SDFHx1 to x3 with the same clock, data and QN pins, so the flop is rebuilt under
# its own name and nets. SI stays open until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> strength flavour]} continue
  set scan_master [$db findMaster "SDFHx${strength}_ASAP7_75t_${flavour}"]
  if {$scan_master eq "NULL"} { error "scan swap: no scan twin for $master_name" }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_en
  incr swapped
}

# Report what remains
set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]} { incr plain }
}
puts "scan swap: $swapped flops now scan flops, $plain other sequential cells left out"
