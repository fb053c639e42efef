# Damaged copy of a placed layout for the spare checks: clusters scorer30n2 and ringn1 removed, one
# spare input left open, and one spare flop's scan link led through an inverter pair that also drives a
# logic input. Reads DAMAGE_DEF and writes DAMAGE_OUT.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(DAMAGE_DEF)
set block [ord::get_db_block]

# Remove two region clusters, keeping their flops' chains whole
set removed 0
foreach inst [$block getInsts] {
  if {![string match spare_scorer30n2_* [$inst getName]] && ![string match spare_ringn1_* [$inst getName]]} continue
  set si [$inst findITerm SI]
  if {$si ne "NULL"} {
    set in [$si getNet]
    set out [[$inst findITerm QN] getNet]
    foreach iterm [$out getITerms] {
      if {$iterm ne [$inst findITerm QN]} { $iterm disconnect; $iterm connect $in }
    }
  }
  odb::dbInst_destroy $inst
  incr removed
}

# Leave one input open
[[$block findInst spare_fill03_NAND2x1_0] findITerm B] disconnect
# Lead spare_fill05's scan link through an inverter pair, as the repair may, and hang a logic input on it
set flop [$block findInst spare_fill05_SDFHx1_0]
set qn [$flop findITerm QN]
set link [$qn getNet]
set inverter [[ord::get_db] findMaster INVx1_ASAP7_75t_R]
set middle [odb::dbNet_create $block damage_link_middle]
set output [odb::dbNet_create $block damage_link_output]
foreach iterm [$link getITerms] {
  if {$iterm ne $qn} { $iterm disconnect; $iterm connect $output }
}
lassign [$flop getLocation] x y
foreach {name in out} [list damage_inverter_1 $link $middle damage_inverter_2 $middle $output] {
  set inst [odb::dbInst_create $block $inverter $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $in
  [$inst findITerm Y] connect $out
}
set victim ""
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![string match NAND2x1_* [[$inst getMaster] getName]]} continue
  set victim [$inst findITerm A]
  break
}
if {$victim eq ""} { error "damage: no NAND2x1 outside the spares" }
$victim disconnect
$victim connect $output
set victim_name [[$victim getInst] getName]/A

write_def $::env(DAMAGE_OUT)
puts "damage: $removed cells of scorer30n2 and ringn1 removed, spare_fill03_NAND2x1_0/B open, spare_fill05_SDFHx1_0's scan link through two inverters to $victim_name, written to $::env(DAMAGE_OUT)"
