# Picture of the clock gates of release 2.1 and the registers behind them, on the routed outline

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Registers behind a gate, through the clock buffers of its branch
proc gated_registers {gate} {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF|DLL)} $master]} {
        lappend found $inst
      }
    }
  }
  return $found
}

# Each new gate's registers
# The fifteen gates of release 2.0.1 are left out.
set old_gates {^u_(capture\.u_buffer\..*u_header_gate|capture\.u_fifo\..*u_gate|capture\.u_ingest\.u_header_gate|config_copy\.u_copy_gate|context\.u_context[01]_gate|narrowband\.u_line_detector\.u_keep_gate|narrowband\.u_tests\.u_keep_gate|prefix\.u_scorer(15|30)\.u_clock_gate|ring\.u_update_gate)\.u_icg$}
set groups {}
set registers_kept 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [regexp $old_gates [$inst getName]]} continue
  dict set groups [$inst getName] [gated_registers $inst]
  incr registers_kept [llength [dict get $groups [$inst getName]]]
}

# Keep the memories, the gates and their registers; drop wires, straps and every other cell
foreach net [$block getNets] {
  foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set keep {}
dict for {gate registers} $groups {
  dict set keep $gate 1
  foreach register $registers { dict set keep [$register getName] 1 }
}
set kept 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [dict exists $keep [$inst getName]]} { incr kept; continue }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}

save_image -resolution 0.25 -display_option {Layers/M8 false} $::env(PICTURE_PNG)
puts "picture: [dict size $groups] new clock gates and their $registers_kept registers, $::env(PICTURE_PNG)"
