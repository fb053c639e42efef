# Spare map of ratid: cluster, place and cells of the routed layout, held to the plan
#
# Writes SPARE_MAP (default build/ratid/spares.txt) and exits with 1 when a spare check fails.

set platform $::env(FLOW_HOME)/platforms/asap7
set def [expr {[info exists ::env(SPARE_DEF)] ? $::env(SPARE_DEF) : "build/ratid/results/asap7/ratid/base/6_final.def"}]
set map [expr {[info exists ::env(SPARE_MAP)] ? $::env(SPARE_MAP) : "build/ratid/spares.txt"}]
set failures {}

proc check {name ok detail} {
  upvar #0 failures failures
  puts "spares: $name [expr {$ok ? "ok" : "FAILED:"}] $detail"
  if {!$ok} { lappend failures $name }
}

# Read views and layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $def
puts "spares: $def"

# Spares taken by a fix, one name a line
if {[info exists ::env(SPARE_USED)]} {
  set file [open $::env(SPARE_USED)]
  set ::spare_used [split [string trim [read $file]] "\n"]
  close $file
  puts "spares: [llength $::spare_used] spares of $::env(SPARE_USED) are in use"
}
source scripts/spare_checks.tcl
set centres [spare_checks]

# One line per cluster: name, mix, centre, cells by master, clock nets of its flops
set block [ord::get_db_block]
set out [open $map w]
puts $out "# Spare map of $def, written by scripts/spare_map.tcl"
puts $out "# cluster mix x_um y_um cells clock"
foreach centre [lsort -index 0 $centres] {
  lassign $centre cluster x y
  set cells {}
  set clocks {}
  foreach inst [$block getInsts] {
    if {[spare_cluster_of [$inst getName]] ne $cluster} continue
    dict incr cells [spare_base_master $inst]
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} { lappend clocks [[$clock getNet] getName] }
  }
  set list [join [lmap {master count} [lsort -stride 2 $cells] { set item "$count $master" }] ", "]
  set taken [lmap name $::spare_used { if {[spare_cluster_of $name] eq $cluster} { set name } else continue }]
  puts $out [format "%-12s %-8s %7.1f %7.1f  %s  clock: %s%s" $cluster [spare_kind_of $cluster] $x $y $list \
    [join [lsort -unique $clocks] " "] [expr {[llength $taken] ? "  used: [join [lsort $taken] { }]" : ""}]]
}
close $out
puts "spares: map of [llength $centres] clusters in $map"
if {[llength $failures]} {
  puts "spares: FAILED [llength $failures]: $failures"
  exit 1
}
puts "spares: all passed"
