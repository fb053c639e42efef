# Damaged copy of a patched layout for the spare checks: one more spare wired in, and the first spare of
# the fix put back on its tie. Reads DAMAGE_DEF and DAMAGE_USED, writes DAMAGE_OUT and extra.txt beside it.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(DAMAGE_DEF)
set block [ord::get_db_block]
set file [open $::env(DAMAGE_USED)]
set used [split [string trim [read $file]] "\n"]
close $file

# Wire a free spare of the first used spare's cluster to the same input net
set first [$block findInst [lindex $used 0]]
regexp {^spare_([^_]+)_} [$first getName] -> cluster
set tie [$block findNet "spare_${cluster}_lo"]
set signal [[$first findITerm A] getNet]
set extra ""
foreach inst [$block getInsts] {
  if {[string match "spare_${cluster}_NAND2*" [$inst getName]] && [lsearch -exact $used [$inst getName]] < 0} {
    set extra $inst
    break
  }
}
if {$extra eq ""} { puts "damage: FAIL no free NAND2 spare in $cluster"; exit 1 }
[$extra findITerm A] disconnect
[$extra findITerm A] connect $signal

# Put the first used spare's input back on the tie
[$first findITerm A] disconnect
[$first findITerm A] connect $tie
write_def $::env(DAMAGE_OUT)
set file [open [file dirname $::env(DAMAGE_OUT)]/extra.txt w]
puts -nonewline $file [$extra getName]
close $file
puts "damage: [$extra getName]/A on [$signal getName], [$first getName]/A back on [$tie getName], written to $::env(DAMAGE_OUT)"
