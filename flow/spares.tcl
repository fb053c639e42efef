# Spare cells of ratid
# Runs after global placement and before the scan stitch, so that the spare flops join the chains.
# Gates and ties are dont_touch; the flops are left free, since the tree builder must buffer their
# clock nets (doc/layout.rst, Spare cells).

source [file join [file dirname [info script]] spare_plan.tcl]
source [file join [file dirname [info script]] outline.tcl]
set outline [read_outline]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set row_height 0.27

# Driver of a net
proc spare_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Ungated clock root net of a register
# Buffers, inverters and clock gates are passed through up to the clock mux of the domain.
proc spare_root_net {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return $net }
    set driver [spare_driver $net]
    if {$driver eq ""} { return $net }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]} { return $net }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    set net [$input getNet]
  }
  return "NULL"
}

# Registers by place, clock root and scan enable net
# The placer has already buffered scan_en, so a spare flop takes the enable of its nearest register.
global spare_registers
set registers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend registers [list [$inst getName] [expr {$x / $dbu}] [expr {$y / $dbu}] [spare_root_net $inst] \
    [[$inst findITerm SE] getNet]]
}
set spare_registers $registers

# Most common clock root among registers
proc spare_common_root {members} {
  set counts {}
  foreach member $members { dict incr counts [lindex $member 3] }
  set best ""
  set most 0
  dict for {net count} $counts {
    if {$count > $most} { set best $net; set most $count }
  }
  return $best
}

# Keep-out boxes: macros with the rows' halo, and the notch
# The flow sources hooks inside a procedure, so what the procedures read is global.
global spare_keep_outs spare_core_box
set spare_keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend spare_keep_outs [list [expr {[$box xMin] / $dbu - 1.08}] [expr {[$box yMin] / $dbu - 1.08}] \
    [expr {[$box xMax] / $dbu + 1.08}] [expr {[$box yMax] / $dbu + 1.08}]]
}
dict with outline {}
lappend spare_keep_outs [list [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] $die_width $die_height]
set spare_core_box [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

# Size of a cluster's block of rows: datapath clusters take three rows, the others two
proc spare_block_size {kind} {
  set db [ord::get_db]
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set width [expr {[[$db findMaster TIELOx1_ASAP7_75t_$::spare_flavour] getWidth] / $dbu}]
  foreach {master count} $::spare_mix($kind) {
    set width [expr {$width + $count * [[$db findMaster ${master}_ASAP7_75t_$::spare_flavour] getWidth] / $dbu}]
  }
  set rows [expr {$kind eq "datapath" ? 3 : 2}]
  list $rows [expr {$width / $rows + 1.5}] [expr {$rows * 0.27}]
}

# Whether a block centred on a point reaches a keep-out or leaves the core
proc spare_blocked {x y width height} {
  set x1 [expr {$x - $width / 2}]
  set x2 [expr {$x + $width / 2}]
  set y1 [expr {$y - $height / 2}]
  set y2 [expr {$y + $height / 2}]
  foreach box $::spare_keep_outs {
    lassign $box bx1 by1 bx2 by2
    if {$x2 > $bx1 && $x1 < $bx2 && $y2 > $by1 && $y1 < $by2} { return 1 }
  }
  lassign $::spare_core_box cx1 cy1 cx2 cy2
  expr {$x1 < $cx1 || $x2 > $cx2 || $y1 < $cy1 || $y2 > $cy2}
}

# Nearest free centre to a wanted one, searched on rings of 1 um steps
proc spare_free_point {x y kind} {
  lassign [spare_block_size $kind] rows width height
  if {![spare_blocked $x $y $width $height]} { return [list $x $y] }
  for {set radius 1} {$radius < 80} {incr radius} {
    for {set step 0} {$step < 8 * $radius} {incr step} {
      set angle [expr {2 * 3.14159265 * $step / (8 * $radius)}]
      set px [expr {$x + $radius * cos($angle)}]
      set py [expr {$y + $radius * sin($angle)}]
      if {![spare_blocked $px $py $width $height]} { return [list $px $py] }
    }
  }
  error "spares: no free point near $x $y"
}

# Cover points with clusters
# Each new cluster goes near the point farthest from all clusters so far, at the centre of the
# uncovered points within reach of it, until no point lies beyond reach. Returns the new centres.
proc spare_cover {points centres reach kind} {
  set nearest {}
  foreach point $points {
    set best 1e9
    foreach centre $centres {
      set best [expr {min($best, hypot([lindex $centre 0] - [lindex $point 0], [lindex $centre 1] - [lindex $point 1]))}]
    }
    lappend nearest $best
  }
  set added {}
  while 1 {
    set worst -1.0
    set where 0
    set index 0
    foreach distance $nearest {
      if {$distance > $worst} { set worst $distance; set where $index }
      incr index
    }
    if {$worst <= $reach} break
    lassign [lindex $points $where] wx wy
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    set index 0
    foreach point $points {
      lassign $point px py
      if {[lindex $nearest $index] > $reach && hypot($px - $wx, $py - $wy) <= $reach} {
        set sum_x [expr {$sum_x + $px}]
        set sum_y [expr {$sum_y + $py}]
        incr count
      }
      incr index
    }
    lassign [spare_free_point [expr {$sum_x / $count}] [expr {$sum_y / $count}] $kind] x y
    if {hypot($x - $wx, $y - $wy) > $reach} { lassign [spare_free_point $wx $wy $kind] x y }
    if {hypot($x - $wx, $y - $wy) > $reach} { error "spares: no free centre within reach of $wx $wy" }
    lappend added [list $x $y]
    set index 0
    foreach point $points {
      lset nearest $index [expr {min([lindex $nearest $index], hypot($x - [lindex $point 0], $y - [lindex $point 1]))}]
      incr index
    }
  }
  return $added
}

# Registers of a list of name patterns
proc spare_members {patterns} {
  set members {}
  foreach register $::spare_registers {
    foreach pattern $patterns {
      if {[string match $pattern [lindex $register 0]]} { lappend members $register; break }
    }
  }
  return $members
}

# Region clusters: every register of a region, or every pin of a pin region, within reach of one
# of the region's own clusters, which hang on the clock most of the region's registers use
# The reach leaves room for the registers' moves after this placement: 1 um in the L, and 3 um in the
# rectangle, whose decision registers moved up to 1.3 um past it.
set reach [expr {$spare_distance - ([info exists ::env(SPARE_REGION_MARGIN)] ? $::env(SPARE_REGION_MARGIN) : 1.0)}]
set clusters {}
foreach region $spare_regions {
  lassign $region name kind patterns clock_patterns
  set members [spare_members $patterns]
  if {[llength $members]} {
    set points [lmap member $members { lrange $member 1 2 }]
  } else {
    set points {}
    foreach bterm [$block getBTerms] {
      foreach pattern $patterns {
        if {[string match $pattern [$bterm getName]]} {
          set box [$bterm getBBox]
          lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
          break
        }
      }
    }
    set members [spare_members $clock_patterns]
  }
  if {![llength $points] || ![llength $members]} { error "spares: region $name matches nothing" }
  set root [spare_common_root $members]
  set k 0
  foreach centre [spare_cover $points {} $reach $kind] {
    lappend clusters [list "${name}n[incr k]" $kind {*}$centre $root]
  }
}

# Field clusters: more ring clusters until each ring field pairs every register with a NAND2 and a
# NOR2 of the ring clusters within reach
# A cell may lie up to half the block's diagonal from its cluster's centre, so the pairing here counts
# from the centre with that much less reach.
lassign [spare_block_size ring] ring_rows ring_width ring_height
set field_reach [expr {$spare_distance - hypot($ring_width / 2, $ring_height / 2)}]
set ring_root [lindex [lsearch -inline -index 0 -regexp $clusters {^ringn\d+$}] 4]
set field_points {}
foreach inst [$block getInsts] {
  set bit [spare_field_bit [$inst getName]]
  if {$bit < 0} continue
  set box [$inst getBBox]
  dict set field_points $bit [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set field_added 0
foreach {field low high} $spare_fields {
  set field_registers {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    if {![dict exists $field_points $bit]} { error "spares: no update register of bit $bit" }
    lappend field_registers [dict get $field_points $bit]
  }
  foreach gate $spare_field_gates {
    while 1 {
      set slots {}
      foreach cluster $clusters {
        lassign $cluster name kind cx cy
        if {$kind ne "ring"} continue
        set count [expr {[dict exists $spare_mix(ring) $gate] ? [dict get $spare_mix(ring) $gate] : 0}]
        for {set n 0} {$n < $count} {incr n} { lappend slots [list ${name}_$n $cx $cy] }
      }
      set pairs [spare_field_pairs $field_registers $slots $field_reach]
      if {[dict size $pairs] == [llength $field_registers]} break
      if {$field_added >= 12} { error "spares: field $field still short of $gate after $field_added added clusters" }
      set sum_x 0.0
      set sum_y 0.0
      set short 0
      foreach register $field_registers {
        if {[dict exists $pairs [lindex $register 0]]} continue
        set sum_x [expr {$sum_x + [lindex $register 1]}]
        set sum_y [expr {$sum_y + [lindex $register 2]}]
        incr short
      }
      lassign [spare_free_point [expr {$sum_x / $short}] [expr {$sum_y / $short}] ring] x y
      set k [expr {[llength [lsearch -all -index 0 -regexp $clusters {^ringn\d+$}]] + 1}]
      lappend clusters [list "ringn$k" ring $x $y $ring_root]
      incr field_added
      puts [format "spares: field %s short of %d %s, ringn%d added at (%.1f, %.1f)" $field $short $gate $k $x $y]
    }
  }
}
set region_count [llength $clusters]

# Fill clusters where the rows are farthest from any cluster
# Points along every row, 2 um apart, stand for the standard-cell area; row pieces shorter than
# the plan's minimum, such as the slivers beside the memories, are left out. A fill cluster takes the
# clock root of the register nearest to it.
set samples {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] / $dbu < $spare_min_row} continue
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  for {set x [expr {[$box xMin] / $dbu + 1.0}]} {$x < [$box xMax] / $dbu} {set x [expr {$x + 2.0}]} {
    lappend samples [list $x $y]
  }
}
set fill_count 0
foreach centre [spare_cover $samples [lmap cluster $clusters { lrange $cluster 2 3 }] $reach fill] {
  lassign $centre x y
  set closest ""
  set best 1e9
  foreach register $registers {
    set distance [expr {hypot([lindex $register 1] - $x, [lindex $register 2] - $y)}]
    if {$distance < $best} { set best $distance; set closest $register }
  }
  lappend clusters [list [format fill%02d [incr fill_count]] fill $x $y [lindex $closest 3]]
}

# Build each cluster as a small block of rows around its centre
set cells 0
set area 0.0
foreach cluster $clusters {
  lassign $cluster name kind cx cy root
  set masters {TIELOx1 tie}
  foreach {master count} $spare_mix($kind) {
    for {set n 0} {$n < $count} {incr n} { lappend masters $master $n }
  }
  lassign [spare_block_size $kind] rows row_width
  set x0 [expr {$cx - $row_width / 2}]
  set y [expr {$cy - $rows * $row_height / 2}]
  set x $x0

  set tie_net [odb::dbNet_create $block "${spare_prefix}${name}_lo"]
  foreach {master n} $masters {
    set cell [$db findMaster ${master}_ASAP7_75t_$spare_flavour]
    set inst [odb::dbInst_create $block $cell "${spare_prefix}${name}_${master}_$n"]
    if {$x + [$cell getWidth] / $dbu > $x0 + $row_width} { set x $x0; set y [expr {$y + $row_height}] }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set x [expr {$x + [$cell getWidth] / $dbu}]
    incr cells
    set area [expr {$area + [$cell getWidth] * [$cell getHeight] / $dbu / $dbu}]

    # Inputs to the cluster's tie; a flop also takes the clock and the scan enable
    if {$n eq "tie"} {
      [$inst findITerm L] connect $tie_net
      $inst setDoNotTouch 1
      continue
    }
    if {$master eq "SDFHx1"} {
      set nearest ""
      set best 1e9
      foreach register $registers {
        set distance [expr {hypot([lindex $register 1] - $x, [lindex $register 2] - $y)}]
        if {$distance < $best} { set best $distance; set nearest $register }
      }
      [$inst findITerm D] connect $tie_net
      [$inst findITerm SE] connect [lindex $nearest 4]
      [$inst findITerm CLK] connect $root
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $tie_net }
    }
    $inst setDoNotTouch 1
  }
  $tie_net setDoNotTouch 1
}
global_connect
puts [format "spares: %d clusters (%d in the regions, %d to fill the rows), %d cells, %.1f um2" [llength $clusters] \
  $region_count $fill_count $cells $area]
