# Cell density around the registers of the scorers and the decision, of a routed layout
#
# For each region, the rows are cut into 10 um bins; a bin counts for the region when it holds one of
# the region's registers. Prints the mean and the highest share of row area that standard cells take
# in those bins (taps, fill and decap left out).

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(DENSITY_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set bin 10.0
set regions {
  scorer15 {u_prefix.u_scorer15.*}
  scorer30 {u_prefix.u_scorer30.*}
  decision {u_decision.* u_result_queue.*}
  ring {u_ring.* u_config_copy.* u_context.*}
}

# Row area and cell area by bin
proc bin_of {x y} { return "[expr {int($x / $::bin)}],[expr {int($y / $::bin)}]" }
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {[$box yMin] / $dbu}]
  set height [expr {[$box dy] / $dbu}]
  for {set x [expr {[$box xMin] / $dbu}]} {$x < [$box xMax] / $dbu} {set x [expr {$x + 1.0}]} {
    set width [expr {min(1.0, [$box xMax] / $dbu - $x)}]
    set key [bin_of $x $y]
    dict set rows $key [expr {([dict exists $rows $key] ? [dict get $rows $key] : 0.0) + $width * $height}]
  }
}
set cells {}
set owner {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  set box [$inst getBBox]
  set key [bin_of [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
  dict set cells $key [expr {([dict exists $cells $key] ? [dict get $cells $key] : 0) + [$box getDX] * [$box getDY] / $dbu / $dbu}]
  dict for {region patterns} $regions {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} { dict set owner $region $key 1 }
    }
  }
}
puts "density: $::env(DENSITY_DEF)"
dict for {region bins} $owner {
  set sum 0.0
  set most 0.0
  set count 0
  foreach key [dict keys $bins] {
    if {![dict exists $rows $key] || [dict get $rows $key] < 20.0} continue
    set share [expr {([dict exists $cells $key] ? [dict get $cells $key] : 0) / [dict get $rows $key]}]
    set sum [expr {$sum + $share}]
    set most [expr {max($most, $share)}]
    incr count
  }
  if {!$count} { puts "density: $region has no bin"; continue }
  puts [format "density: %-9s %3d bins, mean %.1f%%, highest %.1f%%" $region $count [expr {100 * $sum / $count}] [expr {100 * $most}]]
}
