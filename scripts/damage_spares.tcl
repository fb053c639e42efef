# Damaged copy of a placed layout for the spare checks: clusters scorer30n2 and ringn1 removed and one
# spare input left open. Reads DAMAGE_DEF and writes DAMAGE_OUT.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x64.lef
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
write_def $::env(DAMAGE_OUT)
puts "damage: $removed cells of scorer30n2 and ringn1 removed, spare_fill03_NAND2x1_0/B open, written to $::env(DAMAGE_OUT)"
