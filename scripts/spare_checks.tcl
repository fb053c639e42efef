# Spare-cell checks of ratid, on a placed or routed layout
#
# Sourced by scripts/check_floorplan.tcl and scripts/spare_map.tcl after the layout is read; each
# result goes through the caller's proc check. The plan is flow/spare_plan.tcl.
#
# Seen to fail: on a copy of the placed DEF with clusters scorer30n2 and ringn1 removed and input B of
# spare_fill03_NAND2x1_0 left open (make floorplan-check-fault, scripts/damage_spares.tcl), it printed
# "spare-clusters FAILED: scorer30n2 missing, ringn1 missing", "spare-regions FAILED: 60 far: ...",
# "spare-inputs FAILED: spare_fill03_NAND2x1_0/B open", "spare-fields FAILED: thr15 pairs 3 of 8 bits
# with a NAND2x1, ...", and exited with 1. On the routed 2.0.1 DEF with the fix's spares listed as
# used it printed "spare-fields FAILED: thr15 pairs 4 of 8 bits with a NAND2x1, ...".

source flow/spare_plan.tcl

# Spares that a metal-only fix has taken, which the caller may list
if {![info exists ::spare_used]} { set ::spare_used {} }

# Master without its flavour; the resizer may size and swap spare flops like any register, so every
# scan flop counts as SDFHx1
proc spare_base_master {inst} {
  regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {} base
  regsub {^SDFHx\d$} $base SDFHx1 base
  return $base
}

# Net's driver pin, or ""
proc spare_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Loads of a net seen through buffers and inverters that the repair added, as instance/pin names and ports
proc spare_loads {net} {
  set loads {}
  foreach bterm [$net getBTerms] { lappend loads "port [$bterm getName]" }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend loads {*}[spare_loads [$output getNet]] }
      continue
    }
    lappend loads "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName]"
  }
  return $loads
}

# Whether a net comes from a port through buffers and pairs of inverters only
proc spare_from_port {net port} {
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { if {[$bterm getName] eq $port} { return [expr {!$inverted}] } }
    set driver [spare_net_driver $net]
    if {$driver eq ""} { return 0 }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master]} { return 0 }
    if {[string match INV* $master]} { set inverted [expr {!$inverted}] }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# Centre of a box in um
proc spare_centre {box} {
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Clock root of a register: the net at the first cell that is no clock buffer, inverter or gate (the
# clock mux), or at a port, and whether a clock gate stands on the way
proc spare_clock_root {inst} {
  set gated 0
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return [list [$net getName] $gated] }
    set driver [spare_net_driver $net]
    if {$driver eq ""} { return [list "" $gated] }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match TIE* $master]} { return [list "" $gated] }
    if {![regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} { return [list [$net getName] $gated] }
    if {[string match ICG* $master]} { set gated 1 }
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} { set input [$cell findITerm A] }
    set net [$input getNet]
  }
  return [list "" $gated]
}

proc spare_checks {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]

  # Clusters by name
  set members {}
  foreach inst [$block getInsts] {
    set cluster [spare_cluster_of [$inst getName]]
    if {$cluster ne ""} { dict lappend members $cluster $inst }
  }
  set missing {}
  foreach region $::spare_regions {
    set name [lindex $region 0]
    set count [llength [lsearch -all -regexp [dict keys $members] "^${name}n\\d+$"]]
    if {!$count} { lappend missing "${name}n1 missing" }
    for {set k 1} {$k <= $count} {incr k} {
      if {![dict exists $members "${name}n$k"]} { lappend missing "${name}n$k missing" }
    }
  }
  set unknown [lmap cluster [dict keys $members] { if {[spare_kind_of $cluster] eq ""} { set cluster } else continue }]
  set cells 0
  set area 0.0
  dict for {cluster insts} $members {
    incr cells [llength $insts]
    foreach inst $insts {
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
  }
  set fill [llength [lsearch -all -regexp [dict keys $members] {^fill\d+$}]]
  for {set k 1} {$k <= $fill} {incr k} {
    if {![dict exists $members [format fill%02d $k]]} { lappend missing "[format fill%02d $k] missing" }
  }
  check spare-clusters [expr {![llength $missing] && ![llength $unknown] && [dict size $members]}] \
    [expr {[llength $missing] || [llength $unknown] ? [join [concat $missing [lmap u $unknown { set u "$u not in the plan" }]] ", "] : \
      [format "%d clusters (%d fill), %d cells, %.1f um2" [dict size $members] $fill $cells $area]}]

  # Count and mix of each cluster, and how far its cells lie from its centre
  set wrong {}
  set spread {}
  set centres {}
  set worst_spread 0.0
  dict for {cluster insts} $members {
    set kind [spare_kind_of $cluster]
    if {$kind eq ""} continue
    set want [dict create TIELOx1 1]
    foreach {master count} $::spare_mix($kind) { dict incr want $master $count }
    set have {}
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
      dict incr have [spare_base_master $inst]
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    foreach master [lsort -unique [concat [dict keys $want] [dict keys $have]]] {
      set w [expr {[dict exists $want $master] ? [dict get $want $master] : 0}]
      set h [expr {[dict exists $have $master] ? [dict get $have $master] : 0}]
      if {$w != $h} { lappend wrong "$cluster has $h $master, plan $w" }
    }
    set cx [expr {$sum_x / [llength $insts]}]
    set cy [expr {$sum_y / [llength $insts]}]
    lappend centres [list $cluster $cx $cy]
    foreach inst $insts {
      set box [$inst getBBox]
      set d [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $cx, ([$box yMin] + [$box yMax]) / 2.0 / $dbu - $cy)}]
      set worst_spread [expr {max($worst_spread, $d)}]
      if {$d > $::spare_spread} { lappend spread "[$inst getName] [format %.1f $d] um from its centre" }
    }
  }
  check spare-mix [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join [lrange $wrong 0 9] ", "] : "every cluster holds its plan's mix"}]
  check spare-spread [expr {![llength $spread]}] [expr {[llength $spread] ? [join [lrange $spread 0 9] ", "] : \
    [format "every cell within %.1f um of its cluster's centre (plan %.1f)" $worst_spread $::spare_spread]}]

  # Reach: every point of the rows, 1 um apart, within the plan's distance of a centre
  set worst 0.0
  set where ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] / $dbu < $::spare_min_row} continue
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    for {set x [expr {[$box xMin] / $dbu}]} {$x <= [$box xMax] / $dbu} {set x [expr {$x + 1.0}]} {
      set best 1e9
      foreach centre $centres {
        set best [expr {min($best, hypot([lindex $centre 1] - $x, [lindex $centre 2] - $y))}]
      }
      if {$best > $worst} { set worst $best; set where [format "(%.1f, %.1f)" $x $y] }
    }
  }
  check spare-reach [expr {[llength $centres] && $worst <= $::spare_distance}] \
    [format "farthest row point %s lies %.1f um from a cluster (plan %.1f)" $where $worst $::spare_distance]

  # Regions: every register or pin of a region within the plan's distance of one of its own clusters
  set far {}
  set region_worst 0.0
  foreach region $::spare_regions {
    lassign $region name kind patterns
    set own [lsearch -all -inline -regexp -index 0 $centres "^${name}n\\d+$"]
    set points {}
    foreach inst [$block getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} { lappend points [list [$inst getName] [spare_centre [$inst getBBox]]]; break }
      }
    }
    if {![llength $points]} {
      foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
          if {[string match $pattern [$bterm getName]]} { lappend points [list [$bterm getName] [spare_centre [$bterm getBBox]]]; break }
        }
      }
    }
    if {![llength $points]} { lappend far "region $name matches nothing"; continue }
    foreach point $points {
      lassign [lindex $point 1] x y
      set best 1e9
      foreach centre $own { set best [expr {min($best, hypot([lindex $centre 1] - $x, [lindex $centre 2] - $y))}] }
      set region_worst [expr {max($region_worst, min($best, 1e6))}]
      if {$best > $::spare_distance} { lappend far "[lindex $point 0] [expr {$best > 1e6 ? "has no cluster of $name" : [format "%.1f um from the clusters of %s" $best $name]}]" }
    }
  }
  check spare-regions [expr {![llength $far]}] [expr {[llength $far] ? "[llength $far] far: [join [lrange $far 0 7] ", "]" : \
    [format "every register or pin of a region within %.1f um of its own clusters (plan %.1f)" $region_worst $::spare_distance]}]

  # Clocks: a spare flop hangs on an ungated clock root, the one of its region's registers
  set wrong_clock {}
  dict for {cluster insts} $members {
    set region_root ""
    foreach region $::spare_regions {
      lassign $region name kind patterns clock_patterns
      if {![regexp "^${name}n\\d+$" $cluster]} continue
      set counts {}
      foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
        foreach pattern [expr {[llength $clock_patterns] ? $clock_patterns : $patterns}] {
          if {[string match $pattern [$inst getName]]} { dict incr counts [lindex [spare_clock_root $inst] 0]; break }
        }
      }
      set most 0
      dict for {root count} $counts { if {$count > $most} { set most $count; set region_root $root } }
    }
    foreach inst $insts {
      if {[spare_base_master $inst] ne "SDFHx1"} continue
      lassign [spare_clock_root $inst] root gated
      if {$root eq ""} { lappend wrong_clock "[$inst getName] has no clock root"; continue }
      if {$gated} { lappend wrong_clock "[$inst getName] behind a clock gate"; continue }
      if {$region_root ne "" && $root ne $region_root} { lappend wrong_clock "[$inst getName] on $root, its region on $region_root" }
    }
  }
  check spare-clocks [expr {![llength $wrong_clock]}] [expr {[llength $wrong_clock] ? [join [lrange $wrong_clock 0 9] ", "] : \
    "every spare flop on an ungated clock root, region clusters on their region's"}]

  # Flavour: the gates and ties are dont_touch and keep the plan's flavour
  set flavour {}
  dict for {cluster insts} $members {
    foreach inst $insts {
      if {[spare_base_master $inst] eq "SDFHx1"} continue
      if {![string match "*_ASAP7_75t_$::spare_flavour" [[$inst getMaster] getName]]} { lappend flavour "[$inst getName] is [[$inst getMaster] getName]" }
    }
  }
  check spare-flavour [expr {![llength $flavour]}] [expr {[llength $flavour] ? [join [lrange $flavour 0 9] ", "] : "every spare gate and tie in flavour $::spare_flavour"}]

  # Keep-outs: no spare within a memory's row halo
  set halo [expr {round(1.08 * $dbu)}]
  set inside {}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    dict for {cluster insts} $members {
      foreach inst $insts {
        set cell [$inst getBBox]
        if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo && \
            [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
          lappend inside "[$inst getName] at [$macro getName]"
        }
      }
    }
  }
  check spare-keep-outs [expr {![llength $inside]}] [expr {[llength $inside] ? [join [lrange $inside 0 9] ", "] : "no spare within 1.08 um of a memory"}]

  # Inputs tied: gate inputs and flop D on the cluster's tie, flops clocked and on scan_en
  set open {}
  dict for {cluster insts} $members {
    set tie_net [$block findNet "spare_${cluster}_lo"]
    set tie_ok [expr {$tie_net ne "NULL"}]
    if {$tie_ok} {
      set driver [spare_net_driver $tie_net]
      set tie_ok [expr {$driver ne "" && [[$driver getInst] getName] eq "spare_${cluster}_TIELOx1_tie"}]
    }
    if {!$tie_ok} { lappend open "spare_${cluster}_lo not driven by the cluster's tie" }
    foreach inst $insts {
      if {[lsearch -exact $::spare_used [$inst getName]] >= 0} continue
      set master [spare_base_master $inst]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        set name "[$inst getName]/$pin"
        if {$net eq "NULL"} { lappend open "$name open"; continue }
        if {$master eq "SDFHx1" && $pin eq "CLK"} {
          if {[spare_net_driver $net] eq "" && ![llength [$net getBTerms]]} { lappend open "$name on an undriven clock net" }
        } elseif {$master eq "SDFHx1" && $pin eq "SE"} {
          if {![spare_from_port $net scan_en]} { lappend open "$name not on scan_en" }
        } elseif {$master eq "SDFHx1" && $pin eq "SI"} {
          if {[spare_net_driver $net] eq "" && ![llength [$net getBTerms]]} { lappend open "$name on an undriven net" }
        } elseif {$tie_ok && $net ne $tie_net} {
          lappend open "$name on [$net getName], not on the cluster's tie"
        }
      }
    }
  }
  check spare-inputs [expr {![llength $open]}] [expr {[llength $open] ? [join [lrange $open 0 9] ", "] : "every spare input tied, every spare flop clocked and on scan_en"}]

  # Outputs unconnected: gates and spare ties drive nothing; a flop drives only the scan path
  set driven {}
  dict for {cluster insts} $members {
    foreach inst $insts {
      if {[lsearch -exact $::spare_used [$inst getName]] >= 0} continue
      set master [spare_base_master $inst]
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$inst getName] eq "spare_${cluster}_TIELOx1_tie"} {
          foreach load [spare_loads $net] {
            if {![string match "spare_${cluster}_*" $load]} { lappend driven "[$inst getName] drives $load" }
          }
        } elseif {$master eq "SDFHx1"} {
          foreach load [spare_loads $net] {
            if {![regexp {/SI SDFH|/D DLL} $load]} { lappend driven "[$inst getName] drives $load" }
          }
        } else {
          set loads [spare_loads $net]
          if {[llength $loads]} { lappend driven "[$inst getName] drives [lindex $loads 0]" }
        }
      }
    }
  }
  check spare-outputs [expr {![llength $driven]}] [expr {[llength $driven] ? [join [lrange $driven 0 9] ", "] : "no spare gate output connected, spare flops drive only scan inputs"}]

  # Ring fields: each field's registers paired one to one with free NAND2 and with free NOR2 spares of
  # the ring clusters within reach
  set field_points {}
  set free {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set bit [spare_field_bit $name]
    if {$bit >= 0} { dict set field_points $bit [list $name {*}[spare_centre [$inst getBBox]]] }
    if {[spare_kind_of [spare_cluster_of $name]] ne "ring" || [lsearch -exact $::spare_used $name] >= 0} continue
    set master [spare_base_master $inst]
    if {$master in $::spare_field_gates} { dict lappend free $master [list $name {*}[spare_centre [$inst getBBox]]] }
  }
  set short {}
  set tightest ""
  set tightest_spare 1e9
  foreach {field low high} $::spare_fields {
    set registers {}
    for {set bit $low} {$bit <= $high} {incr bit} {
      if {![dict exists $field_points $bit]} { lappend short "$field has no register of bit $bit"; continue }
      lappend registers [dict get $field_points $bit]
    }
    foreach gate $::spare_field_gates {
      set gates [expr {[dict exists $free $gate] ? [dict get $free $gate] : {}}]
      set pairs [spare_field_pairs $registers $gates $::spare_distance]
      if {[dict size $pairs] < [llength $registers]} {
        lappend short "$field pairs [dict size $pairs] of [llength $registers] bits with a $gate"
      }
      set within 0
      foreach spare $gates {
        foreach register $registers {
          if {hypot([lindex $spare 1] - [lindex $register 1], [lindex $spare 2] - [lindex $register 2]) <= $::spare_distance} { incr within; break }
        }
      }
      if {$within - [llength $registers] < $tightest_spare} {
        set tightest_spare [expr {$within - [llength $registers]}]
        set tightest "$field with $within ${gate}s within reach of its [llength $registers] bits"
      }
    }
  }
  check spare-fields [expr {![llength $short]}] [expr {[llength $short] ? [join [lrange $short 0 9] ", "] : \
    "every ring field pairs each bit with a free NAND2 and a free NOR2 of the ring clusters within [format %.1f $::spare_distance] um; tightest: $tightest"}]

  # Spares that a fix took: every input off the tie and driven, the output loaded
  if {[llength $::spare_used]} {
    set faults {}
    foreach name $::spare_used {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [spare_cluster_of $name] eq ""} { lappend faults "$name is not a spare of the layout"; continue }
      set tie_net [$block findNet "spare_[spare_cluster_of $name]_lo"]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin "$name/[[$iterm getMTerm] getName]"
        if {[$iterm isInputSignal]} {
          if {$net eq "NULL"} { lappend faults "$pin open" } \
          elseif {$net eq $tie_net} { lappend faults "$pin still on the cluster's tie" } \
          elseif {[spare_net_driver $net] eq "" && ![llength [$net getBTerms]]} { lappend faults "$pin on an undriven net" }
        } elseif {[$iterm isOutputSignal]} {
          if {$net eq "NULL" || ![llength [spare_loads $net]]} { lappend faults "$pin drives nothing" }
        }
      }
    }
    check spare-used [expr {![llength $faults]}] [expr {[llength $faults] ? [join [lrange $faults 0 9] ", "] : \
      "[llength $::spare_used] spares of the fix wired in: [join $::spare_used {, }]"}]
  }
  return $centres
}
