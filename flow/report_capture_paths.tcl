# Capture memory paths of a placed or routed ratid, at SS in functional mode
# For the worst path into each kind of capture memory input and out of the read data: slack, logic
# depth and the wire along the path. Wire is the half perimeter of each net's pins on a placed layout
# and the routed length on a routed one. Input: RESULTS_DIR, RATID_FUNC_SDC, CAPTURE_STAGE (cts or
# routed) and, for routed, CAPTURE_SPEF.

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

# Load the stage
set stage $::env(CAPTURE_STAGE)
if {$stage eq "routed"} {
  read_db $results/6_final.odb
} else {
  read_db $results/4_cts.odb
}
read_sdc $::env(RATID_FUNC_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_propagated_clock [all_clocks]
if {$stage eq "routed"} {
  read_spef $::env(CAPTURE_SPEF)
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Wire of one net
proc net_wire {net} {
  global stage dbu
  if {$stage eq "routed" && [$net getWire] ne "NULL"} {
    return [expr {double([[$net getWire] getLength]) / $dbu}]
  }
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    set box [[$term getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} { return 0.0 }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}
}

# Depth, wire and cells of a path
proc describe {path} {
  global block
  set cells {}
  set nets {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set inst [get_full_name [get_property $pin instance]]
    if {[lsearch -exact $cells $inst] < 0} { lappend cells $inst }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      set name [get_full_name $net]
      if {[lsearch -exact $nets $name] < 0} { lappend nets $name }
    }
  }
  set wire 0.0
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} { set wire [expr {$wire + [net_wire $net]}] }
  }
  list [expr {[llength $cells] - 2}] $wire
}

# Report the worst path of each kind
puts "capture: $stage database of $results"
puts "capture: path | worst slack (ps) | depth | wire (um) | start | end"
set memories [get_cells -hierarchical *u_ram]
if {![llength $memories]} { error "capture: no capture memory found" }
foreach {label pattern} {"write data" wd_in* "address" addr_in* "enables" {ce_in we_in}} {
  set pins {}
  foreach pin_name $pattern { set pins [concat $pins [get_pins -of_objects $memories -filter "name =~ $pin_name"]] }
  set path [lindex [find_timing_paths -path_delay max -to $pins -group_path_count 1] 0]
  if {$path eq ""} { error "capture: no path to the $label" }
  lassign [describe $path] depth wire
  puts [format "capture: into %s | %.1f | %d | %.1f | %s | %s" $label [get_property $path slack] $depth $wire \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set read_pins [get_pins -of_objects $memories -filter "name =~ rd_out*"]
set path [lindex [find_timing_paths -path_delay max -through $read_pins -group_path_count 1] 0]
if {$path eq ""} { error "capture: no path from the read data" }
lassign [describe $path] depth wire
puts [format "capture: from read data | %.1f | %d | %.1f | %s | %s" [get_property $path slack] $depth $wire \
  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
report_checks -path_delay max -through $read_pins -fields {fanout} -digits 1
