# Routed-layout repair of ratid

set results $::env(RESULTS_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Read the repair corners
define_corners slow typical fast
foreach {corner tag} {slow SS typical TT fast FF} {
  foreach flavour {LVT RVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
  read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
}
read_db $results/5_route.odb

# Time both modes at every corner
# As in the clock step, shift takes over the corners read above and func gets scenes of its own.
set corner_libs {}
foreach lib [get_libs *] {
  set name [get_name $lib]
  set tags [lmap {tag corner} {_SS_ slow _TT_ typical _FF_ fast} { expr {[string match *${tag}* $name] ? $corner : [continue]} }]
  if {![llength $tags]} { set tags {slow typical fast} }
  foreach corner $tags { dict lappend corner_libs $corner $name }
}
set ::clock_tree_built 1
read_sdc -mode shift $::env(RATID_ROOT)/constraints/ratid_shift.sdc
set_propagated_clock [all_clocks]
set_mode func
dict for {corner libs} $corner_libs {
  define_scene func_$corner -mode func -liberty $libs
}
read_sdc $::env(RATID_ROOT)/constraints/ratid_func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Extract the routes and read them for every scene
proc extract_and_read {results} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $results/5_4_eco.spef
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $results/5_4_eco.spef
  }
}
extract_and_read $results
puts "eco: before"
report_worst_slack -max
report_worst_slack -min

# Record each signal net's pins and their places
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set places {}
    foreach iterm [$net getITerms] {
      lappend places [[$iterm getInst] getName]/[[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation]
    }
    dict set pins [$net getName] [lsort $places]
  }
  return $pins
}
set before [net_pins]

# Mend hold, then setup, with cells moving only where new ones need room
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin 2 -verbose
repair_timing -setup -setup_margin 0 -verbose

# Buffer the hold misses that repair left, one load pin at a time
# Hold repair can leave a few ends in every round, so each one left gets a buffer before its pin.
set added 0
foreach mode {shift func} {
  set_mode $mode
  foreach path [find_timing_paths -path_delay min -group_path_count 100 -slack_max 0] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name eco_hold_$added -net_name eco_hold_${added}_net
    incr added
  }
}
set_mode func
puts "eco: $added hold buffers put in by hand"
detailed_placement

# Drop the wires of every net whose pins changed or moved
set after [net_pins]
set rerouted 0
dict for {name places} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $places} continue
  set net [[ord::get_db_block] findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr rerouted
}
puts "eco: $rerouted nets to route again"

# Route the changes and fill again
global_route -end_incremental
detailed_route -output_drc $results/5_4_eco_drc.rpt -verbose 1
set fillers {}
foreach flavour {L R SL} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fillers ${name}_ASAP7_75t_$flavour }
}
filler_placement $fillers
global_connect
extract_and_read $results
puts "eco: after"
report_worst_slack -max
report_worst_slack -min
write_db $results/5_route.odb
