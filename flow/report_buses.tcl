# Wire of the main memory buses of ratid
# For the worst path through each bit of the capture and bin memories' data pins: slack and the wire
# along the path (half perimeter of each net's pins when placed, routed length when routed). Input:
# RESULTS_DIR, RATID_FUNC_SDC, BUSES_STAGE (cts or routed) and, for routed, BUSES_SPEF.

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
set stage $::env(BUSES_STAGE)
if {$stage eq "routed"} {
  read_db $results/6_final.odb
} elseif {$stage eq "cts"} {
  read_db $results/4_cts.odb
} else {
  error "buses: BUSES_STAGE must be cts or routed, not $stage"
}
read_sdc $::env(RATID_FUNC_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_propagated_clock [all_clocks]
if {$stage eq "routed"} {
  if {![info exists ::env(BUSES_SPEF)] || ![file exists $::env(BUSES_SPEF)]} {
    error "buses: the routed stage needs BUSES_SPEF, an existing SPEF"
  }
  read_spef $::env(BUSES_SPEF)
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "buses: $stage database of $results"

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

# Wire along a path
proc path_wire {path} {
  global block
  set nets {}
  foreach point [get_property $path points] {
    set net [get_nets -quiet -of_objects [get_property $point pin]]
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
  return $wire
}

# Find the data pins of the memories of one master
proc memory_pins {master pattern} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    lappend pins {*}[get_pins -quiet "[string map {[ \\[ ] \\]} [$inst getName]]/$pattern"]
  }
  return $pins
}

# Report one bus: paths into or out of each bit
proc report_bus {label master pattern direction} {
  set pins [memory_pins $master $pattern]
  if {![llength $pins]} {
    puts "buses: $label | no $master pins $pattern"
    return
  }
  set wires {}
  set worst ""
  foreach pin $pins {
    set path [lindex [find_timing_paths -$direction $pin -path_delay max -group_path_count 1] 0]
    if {$path eq ""} continue
    set slack [get_property $path slack]
    lappend wires [path_wire $path]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {![llength $wires]} { error "buses: $label has no timed path" }
  set total 0.0
  foreach wire $wires { set total [expr {$total + $wire}] }
  set wires [lsort -real $wires]
  puts [format "buses: %s | %d | %.1f | %.1f | %.1f | %.1f" $label [llength $wires] \
    [expr {$total / [llength $wires]}] [lindex $wires [expr {[llength $wires] * 9 / 10}]] [lindex $wires end] $worst]
}

puts "buses: bus | bits | mean wire (um) | 90th percentile | longest | worst slack (ps)"
foreach capture_master {fakeram_256x64 fakeram_256x128} {
  report_bus "capture write data ($capture_master)" $capture_master wd_in* to
  report_bus "capture read data ($capture_master)" $capture_master rd_out* from
}
report_bus "bin write data" fakeregfile_128x64 wdata_in* to
report_bus "bin read data" fakeregfile_128x64 rdata_out* from
