# Setup slack by path group on the placed layout, at SS in functional mode
# For each group of endpoints: worst slack, how many endpoints miss, and the worst path's logic depth,
# cell flavours and whether it starts or ends at a memory pin. Input: RESULTS_DIR (the placed database)
# and RATID_FUNC_SDC. GROUPS_STAGE=resized reads the detailed placement after the placement's buffering
# and sizing (ideal clocks), and GROUPS_STAGE=cts the database after the clock tree and repair (propagated
# clocks), in place of the global placement. GROUPS_STAGE=routed reads the final database with the SPEF named
# by GROUPS_SPEF (sign-off's SS extraction), which it requires. Groups follow runs/signoff-04.rst, with a group
# for each further unit that misses.

set results $::env(RESULTS_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz \
                 OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $flavour]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
set stage [expr {[info exists ::env(GROUPS_STAGE)] ? $::env(GROUPS_STAGE) : "placed"}]
if {$stage eq "routed"} {
  if {![info exists ::env(GROUPS_SPEF)] || ![file exists $::env(GROUPS_SPEF)]} {
    error "groups: the routed stage needs GROUPS_SPEF, an existing SPEF"
  }
  read_db $results/6_final.odb
} elseif {$stage eq "cts"} {
  read_db $results/4_cts.odb
} elseif {$stage eq "resized"} {
  read_db $results/3_place.odb
} else {
  read_db $results/3_3_place_gp.odb
}
read_sdc $::env(RATID_FUNC_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$stage eq "cts" || $stage eq "routed"} {
  set_propagated_clock [all_clocks]
}
if {$stage eq "routed"} {
  read_spef $::env(GROUPS_SPEF)
} else {
  estimate_parasitics -placement
}
puts "groups: $stage database of $results"

# Groups by endpoint name, first match wins
set groups {
  {"bin memory inputs"            {^u_prefix\.u_bin_memory\..*u_macro/}}
  {"capture memory inputs"        {^u_capture\..*u_ram/}}
  {"30 kHz correlator"            {^u_prefix\.u_correlator30\.}}
  {"15 kHz correlator"            {^u_prefix\.u_correlator15\.}}
  {"30 kHz scorer"                {^u_prefix\.u_scorer30\.}}
  {"15 kHz scorer"                {^u_prefix\.u_scorer15\.}}
  {"decision (best score)"        {^u_decision\.}}
  {"narrowband tests"             {^u_narrowband\.u_tests\.}}
  {"decimator"                    {^u_narrowband\.u_decimator\.}}
  {"line detector"                {^u_narrowband\.u_line_detector\.}}
  {"capture FIFO and ingest"      {^u_capture\.}}
  {"scan outputs"                 {^scan_out}}
  {"result port"                  {^res_}}
  {"other"                        {.}}
}

proc group_of {name} {
  foreach g $::groups {
    lassign $g label pattern
    if {[regexp $pattern $name]} { return $label }
  }
}

proc is_macro_pin {pin} {
  if {[get_property $pin is_port]} { return 0 }
  set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
  if {$inst eq "NULL"} { return 0 }
  return [[$inst getMaster] isBlock]
}

# Every endpoint's worst path, down to 50 ps of slack (GROUPS_SLACK_MAX, in ps, widens it)
set slack_max [expr {[info exists ::env(GROUPS_SLACK_MAX)] ? $::env(GROUPS_SLACK_MAX) : 50}]
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max $slack_max]
puts "groups: [llength $paths] endpoints within $slack_max ps or missing"
array set worst {}
array set misses {}
array set near {}
array set worst_path {}
foreach p $paths {
  set end [get_full_name [get_property $p endpoint]]
  set g [group_of $end]
  set slack [get_property $p slack]
  if {![info exists misses($g)]} { set misses($g) 0; set near($g) 0 }
  if {$slack < 0} { incr misses($g) } elseif {$slack <= 50} { incr near($g) }
  if {![info exists worst($g)] || $slack < $worst($g)} { set worst($g) $slack; set worst_path($g) $p }
}

proc describe {p} {
  set cells {}
  set flavours [dict create L 0 R 0 SL 0]
  foreach point [get_property $p points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} { continue }
    set inst [get_full_name [get_property $pin instance]]
    if {[lsearch -exact $cells $inst] < 0} { lappend cells $inst }
  }
  set depth 0
  foreach inst [lrange $cells 1 end-1] {
    set master [[[[ord::get_db_block] findInst $inst] getMaster] getName]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} { dict incr flavours $vt }
    incr depth
  }
  set start [get_property $p startpoint]
  set end [get_property $p endpoint]
  set mem {}
  if {[is_macro_pin $start]} { lappend mem "starts at [get_full_name $start]" }
  if {[is_macro_pin $end]} { lappend mem "ends at [get_full_name $end]" }
  if {$mem eq ""} { set mem "no" } else { set mem [join $mem ", "] }
  return [list $depth "L [dict get $flavours L] R [dict get $flavours R] SL [dict get $flavours SL]" $mem \
    [get_full_name $start] [get_full_name $end]]
}

puts "groups: group | worst slack (ps) | endpoints missing | within 50 ps | depth | flavours L/R/SL | memory pin | start | end"
foreach g $groups {
  set label [lindex $g 0]
  if {![info exists worst($label)]} { puts "groups: $label | none within $slack_max ps"; continue }
  lassign [describe $worst_path($label)] depth flavours mem start end
  puts [format "groups: %s | %.1f | %d | %d | %d | %s | %s | %s | %s" $label $worst($label) $misses($label) $near($label) \
    $depth $flavours $mem $start $end]
}
# The worst path of each group in full
foreach g $groups {
  set label [lindex $g 0]
  if {![info exists worst($label)]} { continue }
  puts "groups: worst path of $label"
  report_checks -to [get_property $worst_path($label) endpoint] -path_delay max -fields {fanout} -digits 1
}
report_wns
report_tns
